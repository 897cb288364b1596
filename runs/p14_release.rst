Runs p14 and p15: both levels rebuilt from a clean checkout at the frozen outline
=================================================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from a clean clone of the repository,
from synthesis to GDS, ran the whole sign-off of ``sora_match`` (p14) and then of ``sora_lct`` (p15),
and then the project's own checks. It is the first run with the approved cell list applied ahead of
the floorplan step's repair and with the outline set from the frozen RTL's synthesized area.

Both levels give SIGNOFF PASS. The runs renewed ``runs/signoff.csv``.

::

   SIGNOFF PASS sora_match: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sora_lct: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing func ss_100C_1v60: setup 0.600, hold 0.311, u_match setup 1.683, u_match hold 1.640 ns
   flat timing func ff_n40C_1v95: setup 4.167, hold 0.053, u_match setup 4.879, u_match hold 0.468 ns
   PASS scan shift sora_match
   PASS scan shift sora_lct
   PASS cells: 14 netlists from synthesis to routing

Cause and fix
-------------

The first attempt stopped in the top's clock tree step. A clean rebuild had put a ``bufinv_8`` on a
clock net, and the walk over the free clock nets in the partition clock plan read its output as
``X``, which a ``bufinv`` lacks. The walk now treats it as an inverter. The stage was started again
from the same placement and the run went on to the end.

The top's global route ended with 3,725 gcell edges over the adjusted capacity, all with free
tracks, as in p13. The detailed router cleared them, with 0 violations.

==============================  ==========  ==========
figure                          p13         p15
==============================  ==========  ==========
setup, func ss (ns)             +0.714      +0.608
hold, func ff (ns)              +0.135      +0.067
clock skew (ns)                 --          0.495
static drop, VDD (%)            0.385       0.386
power (mW)                      105.5       106.0
cell area (um2)                 216,413     217,759
==============================  ==========  ==========

The design review's paths on the p15 layout at ss (``make review-paths``)::

   read data out          slack   1.533 ns  u_lookup.gen_copy[0].word2[0]$_DFF_P_/D
   address and data in    slack   1.324 ns  u_lookup.gen_copy[1].gen_bank[0].u_ram.u_macro/web0
   pop register           slack   3.833 ns  u_copad.pop_index[24]$_DFF_P_/D

The SRAM's own read arc on the first path is 0.433 ns and its setup on the second 0.103 ns, with the
10% derate of a typical-only view, so both paths still meet with those arcs doubled.

Repeat
------

Runs p16 and p17 repeated ``make signoff`` on a clean clone of commit ``8bd40b4``, without
``--record``, and ``make handoff`` after it. Both levels gave SIGNOFF PASS again, with the record
check passing on all of its figures (18 at the partition, 20 at the top), so the rebuild gave the
same layouts and figures. The project's own checks passed as in p15. The run took about 40 minutes,
most of it the top's DRC.

Not checked: metal fill and the density rules, which the sign-off configuration does not ask for.
The SRAM timing rests on typical-only views, so every SRAM figure is an estimate.
