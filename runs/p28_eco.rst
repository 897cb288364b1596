Runs p28 to p35: release 1.1, a functional ECO on the routed 1.0 top
=====================================================================

Release 1.1 changes the counter clear, which now keeps the events counted at its own edge, and the ID, which
reads 0x5C7A02 (Sora-LCT interface, Changes from release 1.0). The change was made as an ECO on the routed
1.0 top. The frozen RTL and scripts still build 1.0's database, the RTL and test changes are patches in
``eco/``, and ``make eco-layout`` puts the new logic into a copy of the routed 1.0 database. The partition is
untouched.

The change
----------

The first RTL patch kept, at a clear, what the LCT and strobe fault counters add at their own edge. The patched
bench failed the config run on it (``expected 52000003 seen 52000004``): those events come registered from the
LCT builder and the stub input, one edge before they are added, like every other counter event, so keeping
them kept an earlier edge's events. The patch now only stops the clear from zeroing the pending event registers
of ``sora_config``, and every count starts again from zero.

Comparing the frozen synthesis with the patched one register by register gives ten changed registers: the two
low bits of the first response register (the ID), ``illegal_pending[4:0]``, ``gem_pending``,
``overflow_pending`` and ``stub_pending``. The other pending registers do not change, because their events
never come at a phase-A edge, where the clear acts.

Estimate
--------

``make eco-cones`` takes each changed register's input cone from the patched synthesis and stops it at every
net whose function the routed 1.0 netlist already has, or has inverted, found by simulating both netlists
from the same random register values and from the comparison's witnesses. The frozen netlist with the edits
is then proved equal to the patched synthesis, and a failed proof's witnesses go back into the simulation.
For the final cones the first round was proved. The estimate (``runs/p28_eco_estimate.txt``) is 33 cells
added (5 of them inverters on reused nets), 31 removed, and 145 nets with new wiring: 33 new nets, 81 frozen
nets that gain or lose pins, and the 31 nets of the removed cells. The ECO configuration holds
``cells_moved`` at 0 and the other three at 1.5 times the estimate: 49, 46 and 217.

Stage
-----

``flow/scripts/eco_sora_lct.tcl`` runs on a copy of 1.0's ``6_final.odb``:

- The fill is removed, the new cells and nets are created, each changed register's data pin moves to its new
  cone, and every logic cell that then drives nothing is swept, its fan-in after it.
- Each new cell goes to the mean of the centres of its nets' other pins, over 50 rounds with the start cells
  fixed, and is legalized with every start cell locked.
- Each new cell then moves, within 8 rows and 60 sites, to the legal place where the fewest start wires on
  li1, mcon, met1 or via lie within 0.3 um of its signal pins. Such a wire would shut the pin in, and its net
  would have to be routed again. A cell on a path with less than 1.5 ns of estimated setup slack stays,
  unless a clock wire covers one of its pins.
- Timing is repaired with every start cell and untouched net held, setup with 0.5 ns in hand and hold with
  the flow's 0.15 ns, and the repair buffers are legalized and cleared within 1 row and 10 sites.
- The nets whose pins changed, and the start nets other than clock nets still over a new pin, lose their
  wires. Every other net is made special for the routing, its wires fixed shapes, so that the router cannot
  move it. The clock wires on met2 to met4 are widened by a track each side for the routing, so that no new
  wire runs on the track beside them. The router's result for the routed nets is spliced into the DEF written
  before, which holds every other net's 1.0 wiring.
- The spliced layout is read back, checked by the router's DRC engine, filled and written. The router does
  not hold fixed shapes to every spacing rule, so a round that leaves a violation at a held wire is repeated
  with that held net routed too.

The stock flow's final report and GDS merge then run in the ECO's flow folder, and the final netlist is proved
equal to the patched synthesis before sign-off.

Runs
----

- p28 is the development of the stage in a working build, whose routed 1.0 top equals release 1.0's (the same
  DEF and netlist, byte for byte). One full sign-off run of an earlier layout of the stage, before the pin
  clearance took timing and clock wires into account, gave ``SIGNOFF PASS`` with 33 checks passed, DRC, LVS
  and both faults among them (setup +0.610 ns, hold +0.125 ns, 42 cells added, 176 nets rerouted).
- p29 is ``signoff run --record`` on the ECO configuration in that build, on the final stage, without the drc,
  lvs and faults checks, which p32 runs on the same layout.
- p30 (``sora_match``), p31 (``sora_lct``) and p32 (``sora_lct_eco``) are ``make signoff`` on a clean clone of
  the release commit ``804ba1b`` in the project's home, which took 86 minutes. p33, p34 and p35 are
  ``signoff run --release`` on the same clone, the first two started while p32 was running.

::

   SIGNOFF PASS sora_match: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults   (p30, p33)
   SIGNOFF PASS sora_lct: 33 passed; not applicable: frozen                                             (p31, p34)
   PASS  faults       11 of 11 items passed                                                            (p34)
   SIGNOFF PASS sora_lct_eco: 34 passed                                                                 (p32, p35)
   PASS  frozen       9 of 9 items passed (note: placement: frozen.except allows 31 changes)
   PASS  goals        11 of 11 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       21 of 21 items passed

The ECO's cone edits and layout in the clean clone equal those of p29 byte for byte (the same edit list and the
same DEF), and its figures equal p29's. The 1.0 top rebuilt in the clone gave p25's figures, with the record check
passing. Every own check passed on both layouts in p30 to p32.

Figures
-------

``runs/p28_eco_estimate.txt`` holds the estimate as ``make eco-cones`` wrote it. The ECO's figures are those of
p29, and of p32 on the clean clone (Release).

==============================  ==========  ==========  ==========
figure, sora_lct                1.0 (p25)   estimate    1.1 (p29)
==============================  ==========  ==========  ==========
cells added                     --          33          42
cells removed                   --          31          31
cells moved                     --          0           0
cells resized                   --          --          0
nets rerouted                   --          145         195
setup, func ss (ns)             +0.985      --          +0.753
hold, func ff (ns)              +0.125      --          +0.125
setup, shift ss (ns)            +3.334      --          +3.122
flat timing, func ss / ff (ns)  +0.962 /    --          +0.752 /
                                +0.119                  +0.122
clock skew (ns)                 0.256       --          0.254
mean clk_core arrival, ss (ns)  3.544       --          3.547
static drop, VDD (%)            0.379       --          0.379
power (mW)                      105.0       --          105.0
cell area (um2)                 212,564     --          212,599
router violations, DRC          0, 0        --          0, DRC in p32
==============================  ==========  ==========  ==========

The added cells are the 33 of the cones (5 of them inverters on reused nets) and 9 repair buffers. The 195 nets
are 42 new, 31 gone with the removed cells and 122 whose wiring changed: about the 81 of the estimate, and the
start nets routed again to free the pins of new cells (35) or for spacing at held wires (7), which the estimate
does not count.

::

   SIGNOFF PARTIAL sora_lct_eco (not signed off): 30 passed; not applicable: record; not run: drc, lvs, faults
   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 31 changes
   PASS  goals        11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed

The worst setup path of the ECO's layout is a start path, ``u_config.check_address[3]`` to
``u_align.keep_offset[0]`` (+0.753 ns). ``check_address`` feeds the ID's new read cone, so its net now carries
new loads and new wiring. The 1.0 worst path, ``u_config.check_valid`` to ``u_align.step_offset[0]``, shares the
address decode. The worst paths through new cells (``make eco-paths``, at ss and ff):

::

   eco paths setup ss_100C_1v60: slack   0.790 ns, u_gem_fifo.read_count[0]$_DFFE_PP0P_/Q to u_config.illegal_pending[2]$_DFF_PP0_/D
   eco paths setup ss_100C_1v60: slack   0.792 ns, u_gem_fifo.read_count[0]$_DFFE_PP0P_/Q to u_config.illegal_pending[3]$_DFF_PP0_/D
   eco paths hold ff_n40C_1v95: slack   0.336 ns, u_gem_fifo.overflow_seen$_DFF_PP0_/Q to u_config.overflow_pending$_DFF_PP0_/D
   eco paths hold ff_n40C_1v95: slack   0.378 ns, u_config.count[24]$_DFF_PP0_/Q to response[0]$_DFF_P_/D

The ``illegal_pending`` paths run through the FIFO's read multiplexer and the illegal-pad count of 1.0 into
one new gate each, which takes the count without the clear.

Every own check passed on the ECO's layout in the same build (``make eco-checks``): flat timing (func ss
setup +0.752 ns, ff hold +0.122 ns), scan shift of all chains, the reset paths (none of 468 SRAM input pins
reached), the SRAM dout distance (83.0 um, as in 1.0), the SRAM paths at twice their arc (+1.236 ns), the
target, floorplan and cell checks, the four-state reset check on the routed netlists, and the cross-check of
both benches with its bad case.

The picture (``make picture-eco``, ``doc/sora_lct_eco_band.png``) shows the band from x = 200 to 1,650 um at
y = 1,120 to 1,320 um with the 44 cells that the ECO's DEF has and 1.0's has not highlighted: the 42 above and
two antenna diodes that the router put in, which sign-off does not count as cells. The cells of the ID's read cone lie east of x = 1,100 um, near the
response registers, and those of the pending events in the west band around ``u_config``.

What failed on the way
----------------------

Each of these was seen in a p28 run and led to the step named.

- Cones copied down to the registers alone gave 678 new cells for the first RTL patch, with whole copies of
  the FIFO read multiplexer and the illegal-pad count. The cones now stop at nets of equal function.
- With random register values alone, sign-off's equivalence check failed on six registers: the reused nets
  differed from the new ones only while a clear is written, which random values almost never set. The
  comparison's witnesses now go into the simulation.
- An inverted reuse was wrong at ``stub_pending``, caught by the proof of the routed netlist. Each candidate is
  now proved before layout. Run once with 64 random words to see the loop work, it needed three rounds: the
  first two failed on four and then one register, and the third was proved.
- With the router free to move any wire, 582 nets had new wiring for 117 new cells, more than half of them
  neighbours that the router moved aside. Holding every other net as fixed shapes then left 67 pins of new
  cells with no access point (``DRT-0073``). The start nets over new pins are routed again since, and the cells
  first move to places that no start wire covers: 94 such nets before that step, 35 in the final stage.
- Sign-off's routing check found six met3 spacing violations between routed and held wires, which the router's
  own check had passed. The stage now checks the spliced wiring and repeats with those held nets routed. The
  final stage took three rounds (6, then 2, then no violation) and routed 7 held nets again for them.
- In one round the router added an antenna cell, a buffer with its output open, which the splice first
  refused. The splice now takes any cell that joins only nets routed again.
- Centroid placement of the new cells left the ``illegal_pending`` cones at -2.08 ns before repair, which took
  18 buffers. Placement by the nets' pins over 50 rounds left 8.
- Moving every new cell clear of start wires put a repair buffer on a frozen path 30 um away (0.97 ns on a
  ``clkbuf_1``), and the worst slack fell to +0.56 ns. Cells with less than 1.5 ns of slack now stay where the
  placement put them.
- A held leaf net of a gated clock tree was routed again once, and the new wires beside the clock tree added up
  to 12.6 fF (7%) to a clock net's load: the timing models' clk_core insertion at ss grew by 0.085 ns with the
  tree's cells and wires unchanged. Clock nets are no longer routed again, and the clock wires are widened for
  the routing, which brought the largest change of a clock net's load to 1.9 fF.
- Setup repaired with 0.8 ns in hand gave +0.71 ns for 48 added cells, next to the goal of 49. The stage
  keeps 0.5 ns.
- The estimate first left out the 31 nets of the removed cells, which lose their wires and which sign-off
  counts as rerouted.
