p104: the trial metal-only fix on the routed 2.0 top
====================================================

The trial fix of release 1.3 (p61) is made again on the routed top of release 2.0, with the same scripts and a new
pair of edits. An inverter pair and a buffer from two spare islands are wired onto two functional nets, only the
changed nets are routed, and the layout is signed off with ``signoff/sora_lct_trial.toml``. The change is neutral,
so the synthesized netlist stays the reference. 1.3's edits named nets and islands of the 1.3 layout (``_3508_``
and ``spare_i04_u0``, ``u_copad._3626_`` and ``spare_i08_u0``), which do not exist or mean something else on 2.0.

Choice of the edits
-------------------

``make spare-trial-pick`` read the release layout with the flow's parasitics: 29 ``inv_2`` pairs and 29 ``buf_2``,
8,583 candidate net and unit pairs within 100 um, 6,779 of them with 2 ns of setup slack or more at ss.

The spare check of the release takes the counter clear's groups from islands 0, 1, 12 and 15 to 21 (the repair
buffers included), so islands 2 to 11, 13, 14 and 22 are free. Islands 4 to 8 lie in the row channels between the
lookup's first and second banks, whose met3 runs at 84 and 85% of its tracks, and islands 3 and 13 at the column
gap's mouths, the hot spots of the release's congestion map (run record of release 2.0, Channel use of p96). The
other free islands lie in the west band (9, 10 and 22) or around the partition (2, 11 and 14). Islands 14 and 11
were taken, in the ``u_match/table0`` and ``u_match/E`` channels at 17% and 23% of their tracks. Among their
candidates the nets taken are synthesized nets whose pins in the routed layout are those of the synthesized netlist,
so that a layout of the same netlist has them whatever its buffers and clock tree are named:

========================  ========================  ===================================  =======  ========
net                       spares                    driver and loads                     reach    slack
========================  ========================  ===================================  =======  ========
``u_lct_builder._0207_``  ``spare_i14_u0_inv_2_0``  ``_0862_/Y`` to ``_0935_/A2_N`` and  55.8 um  7.887 ns
                          and ``_inv_2_1`` (pair)   ``_0932_/A``
``u_lct_builder._0131_``  ``spare_i11_u0_buf_2_0``  ``_0789_/X`` to                      27.4 um  4.727 ns
                                                    ``lct_pair[58]$_DFFE_PP0P_/D``
========================  ========================  ===================================  =======  ========

The reach is the farthest pin of the net from the spares (Manhattan), and the slack the setup slack at the driver at
ss on the flow's parasitics. Both nets are in ``build/sora_lct/synth/sora_lct.v``, with the same driver and loads as
in the routed layout.

Layout
------

``make spare-trial`` (THREADS=4) took 1 minute 40 seconds. The three spare inputs left their tie nets, the outputs
took three new nets, and the 7 nets whose pins changed were routed on met1 to met4 with the other 18,054 nets held
as special wires::

   spare trial: u_lct_builder._0207_ -> spare_i14_u0_inv_2_0 -> spare_i14_u0_inv_2_0_y -> spare_i14_u0_inv_2_1 -> spare_i14_u0_inv_2_1_y (2 loads)
   spare trial: u_lct_builder._0131_ -> spare_i11_u0_buf_2_0 -> spare_i11_u0_buf_2_0_x (1 loads)
   spare trial: 18054 nets held with their wires, 7 nets routed again
   spare trial: wire of the routed nets 160.9 um before, 301.4 um after, +140.5 um
   [INFO DRT-9903] check_drc: 0 violations.
   spare trial: 0 antenna violations on the routed nets

The router's own count at the end of its session was 6,420 violations, all between held wires (met1 to met4
spacing and met3 minimum area among the special wires of the session), none on a routed net. The spliced layout's
rule check around the routed nets found none, and sign-off's DRC of the GDS found none.

Checks of the trial
-------------------

=======================================  ===============================================================
check                                    result
=======================================  ===============================================================
li1 pads of the 7 nets (via pads)        PASS: 85 pads before, 88 after, all on their nets' li1 pins
spare check with ``--used`` (3 spares)   PASS, the groups of the counter clear from the same islands
mask list (``make spare-trial-masks``)   PASS: mcon, met1, via, met2, via2, met3, via3 and met4 differ;
                                         li1 and every layer below it, via4 and met5 unchanged
``make spare-trial-bad``                 frozen refuses one added buffer (``cells_added`` 1), as it must
``make spare-trial-pads-bad``            via pads refuses one pad moved 1 um off its pin, as it must
``make spare-trial-masks-bad``           the mask list refuses a cell moved by a site (li1 differs) and a
                                         met5 rectangle, as it must
=======================================  ===============================================================

Sign-off
--------

``signoff run signoff/sora_lct_trial.toml -j 4 --record`` took 20 minutes 27 seconds (DRC 1,221 s, mutants 788 s,
LVS 773 s) and wrote the trial's rows of ``runs/signoff.csv``::

   PASS  frozen       7 of 7 items passed, 256 s
   PASS  routing      6 of 6 items passed, 459 s
   PASS  lvs          12 of 12 items passed, 773 s
   PASS  drc          3 of 3 items passed, 1221 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sora_lct_trial: 31 passed; not applicable: rebuilt, faults, record

Every other check passed as well: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and levels.

==========================================  ===================  ===================
figure                                      2.0 (p103)           trial (p104)
==========================================  ===================  ===================
cells added, removed, resized, moved        --                   0, 0, 0, 0
nets rerouted                               --                   7
changes in the 7 frozen items               --                   0
setup, func ss                              +1.069 ns            +1.069 ns
hold, func ff                               +0.133 ns            +0.133 ns
setup, shift ss                             +2.948 ns            +2.948 ns
setup through ``_0207_``, ss                +7.874 ns            +7.488 ns
hold through ``_0207_``, ff                 +0.388 ns            +0.478 ns
setup through ``_0131_``, ss                +4.558 ns            +4.327 ns
hold through ``_0131_``, ff                 +0.219 ns            +0.289 ns
wire                                        1,865,524 um         1,865,664 um
vias                                        164,420              164,471
``power_mw``                                82.844               82.849
static drop                                 0.247%               0.247%
DRC markers, LVS, antennas                  0, clean, 0          0, clean, 0
==========================================  ===================  ===================

The slack through each edited net is the worst path through its driver's output, timed with OpenROAD's timer on each
run's sign-off parasitics and constraints, by a script that the project does not keep. The pair costs 0.39 ns and
the buffer 0.23 ns of setup on paths with 7.5 and 4.3 ns left, and both gain hold.

What failed on the way
----------------------

- In the first partial run the checks frozen, equiv, routing, antenna, slack and electrical passed. A run of every
  other check but DRC and LVS failed crossings, with 12,946 crossings unlisted since the trial's configuration had
  no crossing schemes, and record stopped with no row for ``sora_lct_trial``. The configuration now carries the
  top's crossing schemes and supply points (``make supply-points`` holds both lists to the straps), and the whole
  run was made with ``--record``.
- A partial run with goals stops on the bench figures that only the bench measures; the whole run had them.

Not checked
-----------

- The trial is neutral: no functional fix, no spare flip-flop stitched into a chain and no fix in the partition.
- No timing views, scan simulation or flat timing were made of the trial layout, and its sign-off configuration
  lists no faults or rebuilt views.
- The edits were not run on another layout. On a later layout of the same netlist and spare plan the same make
  commands apply, but the figures of ``runs/signoff.csv`` must be recorded again.
