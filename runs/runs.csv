run,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,synth_cells,placed_cells,slvt_pct,deck_drc,llr_margin_ps,eq_out_margin_ps,eq_ready_margin_ps
001-first-synthesis,4,place,-0.0214,-2.254,0.0085,,,26354.7,152425,173553,18.67,,,,
002-output-registers (before),2,place,0.0103,0.000,0.0068,,,19186.4,107895,121274,15.55,,,,
002-output-registers,2,place,0.0131,0.000,0.0086,,,19151.1,107895,120989,15.61,,,,
003-placed-baseline,2,place,0.0022,0.000,0.0065,,,19380.0,108712,123285,14.00,,,,
004-latency-two-lanes,2,place,0.0106,0.000,0.0068,,,19432.1,109887,123907,15.71,,,,
005-equivalence,2,place,0.0106,0.000,0.0068,,,19432.1,109887,123907,15.71,,,,
006-first-full-pass,2,final,-0.0055,-0.015,0.0059,0,0,21584.5,109887,146215,21.50,,,,
007-rtl-freeze,2,final,0.0116,0.000,0.0050,97,0,22752.1,110240,139431,22.39,5546,107.7,156.2,40.8
008-grid-fix,2,final,0.0030,0.000,0.0067,0,0,20803.5,110240,135993,14.36,,84.3,176.4,62.3
011-drc-closure,2,final,0.0087,0.000,0.0056,136,0,21884.7,110240,143985,24.67,0,126.9,192.9,169.2
012-eco-on-run-011 (ECO budgets),2,eco_final,0.0099,0.000,0.0056,,0,21891.4,110240,144051,24.65,0,22.9,14.5,16.2
013-release,2,final,0.0087,0.000,0.0056,136,0,21884.7,110240,143985,24.67,0,126.9,192.9,169.2
014-release,2,final,0.0087,0.000,0.0056,136,0,21884.7,110240,143985,24.67,0,126.9,192.9,169.2
014-release (ECO budgets),2,eco_final,0.0099,0.000,0.0056,,0,21891.4,110240,144051,24.65,0,22.9,14.5,16.2
015-trial baseline,2,eco,0.0087,0.000,0.0056,136,,21884.7,110240,143985,24.67,,22.9,120.0,95.4
015-trial no placement buffering,2,eco,0.0073,0.000,0.0063,64,,21575.1,110240,139893,23.66,,37.1,82.5,49.0
015-trial builder gate copies,2,eco,0.0089,0.000,0.0060,41,,22023.2,110240,145420,25.02,,31.3,98.7,51.0
015-trial all wide gates split,2,eco,0.0092,0.000,0.0034,85,,20804.7,110240,132925,27.39,,25.4,120.0,23.9
015-trial two gates split,2,eco,0.0027,0.000,0.0064,63,,20377.3,110240,128976,23.62,,26.1,91.4,60.8
016-eco-deck-draws,2,eco_final,0.0099,0.000,0.0056,,0,21891.4,110240,144051,24.65,0,22.9,14.5,16.2
015-configuration-enable,2,final,-0.0052,-0.051,0.0061,179,0,20117.7,108646,128997,19.15,,108.3,188.2,129.9
017-record,2,final,-0.0052,-0.051,0.0061,179,0,20117.7,108646,128997,19.15,0,108.3,188.2,129.9
017-record (ECO budgets),2,eco_final,0.0099,0.000,0.0061,,0,20123.3,108646,129063,19.15,0,11.2,13.3,11.5
018-sram-gates-trial,2,final,0.0065,0.000,0.0037,,0,20512.3,109531,132081,22.04,,,,
018-threshold-recovery,2,final,0.0035,0.000,0.0065,16,0,20527.0,109531,132262,13.99,0,135.3,157.5,143.2
018-threshold-recovery (ECO budgets),2,eco_final,0.0035,0.000,0.0065,,0,20533.2,109531,132328,13.97,0,31.3,17.7,14.3
018-record,2,final,0.0117,0.000,0.0058,17,0,20597.0,109531,132534,13.30,0,135.1,159.8,118.4
018-record (ECO budgets),2,eco_final,0.0117,0.000,0.0058,,0,20603.7,109531,132599,13.30,0,31.1,14.8,16.8
019-release,2,final,0.0117,0.000,0.0058,17,0,20597.0,109531,132534,13.30,0,135.1,159.8,118.4
019-release (ECO budgets),2,eco_final,0.0117,0.000,0.0058,,0,20603.7,109531,132599,13.30,0,31.1,14.8,16.8
020-spares (30 islands),2,final,0.0009,0.000,0.0063,40,0,20191.0,109531,128084,15.21,,131.4,170.0,125.6
020-tA (routed margin 12),2,final,0.0010,0.000,0.0030,,0,20200.7,109531,128177,15.20,,,,
020-tC (route margin 15),2,final,-0.0169,,0.0030,30,0,20219.7,109531,127738,15.21,,,,
020-tE (threshold swaps),2,final,0.0056,0.000,0.0063,,0,20194.8,109531,128167,15.45,,,,
020-tF (tree area price 10),2,cts,-0.0157,,0.0003,,,21347.2,109531,135860,,,,,
020-tH (tree area price 3),2,final,-0.0049,,0.0067,40,0,20217.0,109531,131013,15.87,,,,
020-tJ (swaps and area price 10),2,final,0.0077,0.000,0.0063,40,0,20200.1,109531,128208,15.48,,131.4,170.0,125.6
020-tL (tH and tJ),2,final,-0.0013,,0.0033,40,0,20223.0,109531,131083,15.95,,,,
021-record,2,final,0.0077,0.000,0.0063,40,0,20200.1,109531,128208,15.48,0,131.4,170.0,125.6
021-record (ECO),2,eco_final,0.0079,0.000,0.0063,,0,20206.8,109531,128273,15.47,0,27.4,12.3,14.1
021-record (fix),2,fix_final,0.0077,0.000,0.0063,,0,20200.1,109100,128208,15.48,0,,,
021-record (ECO fix),2,fix_final,0.0078,0.000,0.0063,,0,20206.8,109100,128273,15.47,0,,,
022-release,2,final,0.0077,0.000,0.0063,40,0,20200.1,109531,128208,15.48,0,131.4,170.0,125.6
022-release (ECO),2,eco_final,0.0079,0.000,0.0063,,0,20206.8,109531,128273,15.47,0,27.4,12.3,14.1
022-release (fix),2,fix_final,0.0077,0.000,0.0063,,0,20200.1,109100,128208,15.48,0,,,
022-release (ECO fix),2,fix_final,0.0078,0.000,0.0063,,0,20206.8,109100,128273,15.47,0,,,
023-record,2,final,0.0084,0.000,0.0060,36,0,20719.8,109358,132976,14.01,0,136.9,169.5,158.9
023-record (ECO),2,eco_final,0.0084,0.000,0.0060,,0,20726.5,109358,133042,14.00,0,32.9,13.6,13.0
024-release,2,final,0.0084,0.000,0.0060,36,0,20719.8,109358,132976,14.01,0,136.9,169.5,158.9
024-release (ECO),2,eco_final,0.0084,0.000,0.0060,,0,20726.5,109358,133042,14.00,0,32.9,13.6,13.0
