p05: lookup column gaps at 80 um
================================

Run p04 found its tightest routing area in the column gap between the two lookup copies, level with
bank 1, where the address buses of copy 1's port 0 and copy 0's port 1 share the 69.9 um gap. Run p05
widened the column gap and the gap west of copy 0 to 80 um, the top of the planned range, on the same
netlists and partition views.

::

    p04: [INFO GRT-9041] The design will route. The tightest area, (1076.4, 979.8) (1104.0, 1007.4)
         um, asks for 120% of what detailed routing fills with ease; 1% of the die asks for over 100%,
         and what passes 115% adds up to 29 tracks.
    p05: [INFO GRT-9041] The design will route. A first detailed routing leaves 311 violations among
         16170 nets, 1.1 a net where they lie (most dies close under 4, few over 5). The tightest
         area, (1021.2, 745.2) (1048.8, 772.8) um, asks for 133% of what detailed routing fills with
         ease; 1% of the die asks for over 100%, and what passes 115% adds up to 458 tracks.

===============================  ===========  ===========
figure                           p04 (70 um)  p05 (80 um)
===============================  ===========  ===========
tightest area                    120%         133%
tracks over 115%                 29           458
setup WNS, slow (ns)             -0.226       -1.526
setup TNS, slow (ns)             -0.226       -12.476
worst functional endpoint (ns)   +0.83        +0.87
===============================  ===========  ===========

The wider gaps did not relieve the column gap: the crowded spot moved to the gap's south end at
bank 1 and grew, and the routability check's trial route left 311 violations. The slack loss is again on the ``test_mode`` path into the reset tree (``u_match/rst_n``
at -1.53 ns and the LCT builder's clears at -0.19 ns), which moves with every placement. The gaps
stay at 70 um.

Not checked: other gap widths between 60 and 80 um, and the same comparison after global routing.
