// Soft bit, QPSK mean and bit variance of one LLR, by table.
module ice_mapper_metric #(
  parameter bit HAS_QPSK = 1'b1
) (
  input  logic [5:0]  llr,
  input  logic        known,
  input  logic        qpsk,
  output logic [11:0] value,    // 2t, or the QPSK mean rs(46341 t, 15)
  output logic [9:0]  weight    // 512 - rs(t t, 9)
);

  logic [4:0]  magnitude;
  logic [8:0]  soft_bit;
  logic [9:0]  qpsk_mean;
  logic [9:0]  table_weight;
  logic [11:0] positive;

  // The tables are odd or even in the LLR, so they are indexed by |L|.
  // L = -32 reads the entry of 31, which holds the same values.
  assign magnitude = llr[5] ? ((llr == 6'b100000) ? 5'd31 : 5'(-llr)) : llr[4:0];

  // TABLES
  always_comb begin
    case (magnitude)
      5'd0 : {soft_bit, qpsk_mean, table_weight} = {9'd0, 10'd0, 10'd512};
      5'd1 : {soft_bit, qpsk_mean, table_weight} = {9'd64, 10'd91, 10'd504};
      5'd2 : {soft_bit, qpsk_mean, table_weight} = {9'd125, 10'd177, 10'd481};
      5'd3 : {soft_bit, qpsk_mean, table_weight} = {9'd183, 10'd259, 10'd447};
      5'd4 : {soft_bit, qpsk_mean, table_weight} = {9'd237, 10'd335, 10'd402};
      5'd5 : {soft_bit, qpsk_mean, table_weight} = {9'd284, 10'd402, 10'd354};
      5'd6 : {soft_bit, qpsk_mean, table_weight} = {9'd325, 10'd460, 10'd306};
      5'd7 : {soft_bit, qpsk_mean, table_weight} = {9'd360, 10'd509, 10'd259};
      5'd8 : {soft_bit, qpsk_mean, table_weight} = {9'd390, 10'd552, 10'd215};
      5'd9 : {soft_bit, qpsk_mean, table_weight} = {9'd414, 10'd585, 10'd177};
      5'd10: {soft_bit, qpsk_mean, table_weight} = {9'd434, 10'd614, 10'd144};
      5'd11: {soft_bit, qpsk_mean, table_weight} = {9'd450, 10'd636, 10'd116};
      5'd12: {soft_bit, qpsk_mean, table_weight} = {9'd463, 10'd655, 10'd93};
      5'd13: {soft_bit, qpsk_mean, table_weight} = {9'd474, 10'd670, 10'd73};
      5'd14: {soft_bit, qpsk_mean, table_weight} = {9'd482, 10'd682, 10'd58};
      5'd15: {soft_bit, qpsk_mean, table_weight} = {9'd488, 10'd690, 10'd47};
      5'd16: {soft_bit, qpsk_mean, table_weight} = {9'd494, 10'd699, 10'd35};
      5'd17: {soft_bit, qpsk_mean, table_weight} = {9'd498, 10'd704, 10'd28};
      5'd18: {soft_bit, qpsk_mean, table_weight} = {9'd501, 10'd709, 10'd22};
      5'd19: {soft_bit, qpsk_mean, table_weight} = {9'd503, 10'd711, 10'd18};
      5'd20: {soft_bit, qpsk_mean, table_weight} = {9'd505, 10'd714, 10'd14};
      5'd21: {soft_bit, qpsk_mean, table_weight} = {9'd507, 10'd717, 10'd10};
      5'd22: {soft_bit, qpsk_mean, table_weight} = {9'd508, 10'd718, 10'd8};
      5'd23: {soft_bit, qpsk_mean, table_weight} = {9'd509, 10'd720, 10'd6};
      5'd24: {soft_bit, qpsk_mean, table_weight} = {9'd509, 10'd720, 10'd6};
      5'd25: {soft_bit, qpsk_mean, table_weight} = {9'd510, 10'd721, 10'd4};
      5'd26: {soft_bit, qpsk_mean, table_weight} = {9'd510, 10'd721, 10'd4};
      5'd27: {soft_bit, qpsk_mean, table_weight} = {9'd511, 10'd723, 10'd2};
      5'd28: {soft_bit, qpsk_mean, table_weight} = {9'd511, 10'd723, 10'd2};
      5'd29: {soft_bit, qpsk_mean, table_weight} = {9'd511, 10'd723, 10'd2};
      5'd30: {soft_bit, qpsk_mean, table_weight} = {9'd511, 10'd723, 10'd2};
      5'd31: {soft_bit, qpsk_mean, table_weight} = {9'd511, 10'd723, 10'd2};
    endcase
  end

  // SIGN AND KNOWN SYMBOLS
  if (HAS_QPSK) begin : g_qpsk
    assign positive = qpsk ? {2'b00, qpsk_mean} : {2'b00, soft_bit, 1'b0};
  end else begin : g_bpsk
    logic unused_qpsk;

    assign unused_qpsk = qpsk ^ (^qpsk_mean);
    assign positive = {2'b00, soft_bit, 1'b0};
  end
  assign value = known ? (llr[5] ? -12'sd1024 : 12'sd1024) : (llr[5] ? -positive : positive);
  assign weight = known ? 10'd0 : table_weight;

endmodule
