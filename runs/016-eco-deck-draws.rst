016 Deck coverage of release 1.0's ECO layout
=============================================

Release 1.0's ECO revision (``ice_eco``, run 014) changed the north edge: 67
pins moved, their buffers, and 144 rerouted nets. Its deck check ran only the
default draw of 203 windows. This run draws the deck twice more on the same
layout, as run 011 did for the base.

The base and the ECO were rebuilt from commit ``a1c562f`` on this machine
(``make final eco-final eco-gds``); their final DEFs equal run 014's byte
for byte (MD5 ``40f33981dc81daa3e3a831898d193e74`` and
``bda53b1876a15eefd686712fe382a92f``). Each draw ran alone with::

    signoff run signoff/ice_eco.toml -D base=build/ice -D eco=build/ice_eco \
        --only drc --seed N -j 4 --out build/signoff/eco_drc_seedN

=====================  =======  ===========================  ==============
Draw                   Windows  Markers outside stock rules  Stock markers
=====================  =======  ===========================  ==============
default (run 014)      203      0                            94,084 (15 rules)
seed 2                 203      0                            94,326 (15 rules)
seed 3                 203      0                            91,846 (14 rules)
=====================  =======  ===========================  ==============

Both draws ended ``PASS drc 3 of 3 items passed`` (2,004 s and 1,989 s, side
by side with other work). The draw favours windows dense in signal wires, so
the three draws overlap where the wires are densest; together they still
leave most of the die's 1,014 windows undrawn, as on the base.

The same layout's placement freeze was checked with the sign-off's
``[frozen] placement`` key and its two exceptions (``--only frozen``: 10 of
10 items passed, "frozen.except allows 2 changes"), and its supply wiring
with ``scripts/check_supply_freeze.py`` (VDD 101,709 and VSS 107,072 wires
and vias equal to the base's).
