p36 to p49: release 1.2, power at the sustained workload
========================================================

Release 1.2 keeps the function and the chip-assembly slot of release 1.1 and lowers the power at the workload
from 105.0 mW to at most 85 mW (sign-off ``power_mw``, which counts each SRAM at 5 mW beside its own power). 1.1
was first folded into the sources, and the folded design was signed off as it stood, to see where the power goes.

Where the power goes (p36)
--------------------------

Run p36 is ``make signoff`` on a clean clone of ``1e0b379`` (the folded sources, the 1.0 flow). The partition
signed off (28 passed). The top failed on ``electrical`` (a buffer chain on one long net, ``load_slew6583/A`` at
2.82 ns slew against 1.5 ns at ss), on ``record`` and ``rebuilt`` (1.0's figures and views), and its setup fell
to +0.208 ns (``u_stub_in.fields[14]`` to ``u_align.write_target[1]``). The fresh layout of the 1.1 netlist is a
worse draw than 1.0's, which the 1.1 ECO had kept. Its power is the baseline of the measures:

====================================  ===========  ==========================================================
part                                  power (mW)   note
====================================  ===========  ==========================================================
six 512x32 SRAMs                      26.77        4.46 each: 13.81 pJ on each edge of each port clock
two 256x32 SRAMs                      6.19         3.10 each: 9.59 pJ an edge
top cells                             22.81        clock 5.21, sequential 5.28, combinational 12.33
``sora_match``                        10.70        clock 2.37, sequential 4.55, combinational 3.78
own power                             66.47
5 mW for each SRAM                    40.00
``power_mw``                          106.48       1.1 (p32): 105.0
====================================  ===========  ==========================================================

The SRAMs' view charges the same energy on every edge of ``clk0`` and ``clk1``, selected or not, and both ports
of every macro were clocked on every cycle. Under the workload a lookup port is selected in about one cycle of
three (four lookups a copy a crossing over three banks, two ports and two cycles), an LCT table's port 1 in one of
two and its port 0 only for the table writes before the traffic. Of the top's cells, 2,960 repair buffers carry
5.8 mW, but 5.45 mW of that is their output nets' switching, which is the long wires' own, and the flip-flops
that run on the free clock (411 in the top, 161 in the partition) take about 4 uW each.

Measures and estimates
----------------------

Written before the first layout that was signed off:

=====  =================================================  ============  =============================================
       measure                                            saving (mW)   cost
=====  =================================================  ============  =============================================
M1     a clock gate on each SRAM port, open in the        22.4          16 sdlclkp_4 (360 um2), the SRAM clock pins
       cycles that select it, test enable on ``scan_en``                one gate delay later, 16 more ``scan_en`` loads
M2     power recovery in the flow's repair (smaller       under 1       setup margin given away
       cells where slack allows)
M3     phase gates for the free-running flip-flops        1 to 2        gates and enables in five units, each with
                                                                        its flush and reset cases to verify again
=====  =================================================  ============  =============================================

M1 alone takes the own power from 66.5 to about 44 mW, under the 45 mW of the target. M2 was tried at the clock
tree step with a 1 ns margin and changed no cell (the worst slack was below the margin), and the buffers' power is
their nets', so it was dropped. M3 was not taken: it reopens five units for under 2% of the target.

Two readings of the plan before sign-off (R29 to R34 in the design review) found the function at the ports
unchanged, and four faults in the measure:

- R29: the macro keeps an access open, word line on, until its port's next edge. With the port gated, a read on
  port 1 stays open until that port's next read, and a port-0 write to that row in between fights the held
  port-1 side (from the macro's netlist). Port 1 now takes an edge at every write and port 0 the edge after it.
- R30: a gate held open changes no output. The SRAM port clock check (``make port-clocks``) sees it.
- R31: the saving is the view's. The macro's netlist spends little on a deselected edge.
- R32: a top run without the partition's report counts the partition at 0 mW.

Layouts
-------

===  =========================================================  ===========  ========  ========  ================
run  what                                                       power (mW)   setup     hold      verdict
===  =========================================================  ===========  ========  ========  ================
p37  M1, the 1.0 flow (pins placed freely), working tree        83.08        +0.904    +0.056    timing and power
p38  M1, pins placed as in 1.1's slot, working tree             83.22        +1.072    +0.120    frozen 4 of 4
p39  make signoff, clean clone of ``b675af3``                   72.52 (1)    --        --        top FAIL
p40  p39 with the early SRAM gates fed from other tree nets     --           +0.496    +0.128    clocks FAIL
p41  M1 with an edge after every access (the fallback for R29)  89.97        --        --        power only
p42  M1 with the release edges (``bf20934``)                    82.97        +0.921    +0.121    timing and power
p44  make signoff --record, clean clone of ``f4c66a6``          82.97        +0.921    +0.121    PASS but rebuilt
===  =========================================================  ===========  ========  ========  ================

(1) without the partition, see p39 below. p43 is the partition's part of the same run (SIGNOFF PASS, 27 passed,
10.70 mW); p44 failed only ``rebuilt``, since the views were committed from its hand-off afterwards. The power of p37, p38, p41 and p42 adds the partition's 10.70 mW of its
own run to the top's partial run. Slacks are sign-off's, setup at ss and hold at ff.

- p37 moved 390 of the 395 signal pins against 1.1's slot, because the pin placer follows the new placement.
  The pin plan now reads every signal pin's layer, shape and position from a DEF of 1.1's die, rows, macros and
  pins (``views/1.1/sora_lct_slot.def``, written by ``make slot-1.1`` from the 1.1 top built at its release
  commit), and sign-off's frozen table holds ports, pins, pin order and outline against it. p38 passed it.
- p39 failed the top's ``levels`` and ``lvs`` on the partition: the partition's view step exported its layout a
  second time after its sign-off, which wrote a new GDS that no run had judged, and the top's power then left the
  partition out (R32). The export now runs only when the routed database is newer. The target check also failed:
  three lookup port-1 clock pins came 0.50 to 0.59 ns off the registers that talk to their SRAMs at ss (limit 0.5).
- p40 fed the gates of the early pins from other tree nets, as the tree step does for ungated macro pins. The new
  buffers' wires loaded the trunk nets and put 13 port registers up to 0.98 ns late (port skew limit 0.5 ns),
  so the step leaves gated pins to the tree. With the release edges the tree came out with every SRAM pin within
  0.16 ns of its registers' mean at the tree step, and the target check passed on the routed layout (p42).
- p41 is the conservative answer to R29: every access followed by one deselected edge, so that every access ends
  as with a free clock. A lookup port's edges rise from 31% to 52% of the cycles and an LCT table's port 1 from
  46% to 92%, and the SRAMs draw 16.83 mW. The 89.97 mW miss the target, so the release edges (only at writes)
  were taken instead. A read held open between its port's edges is the residue of R29.
- A transistor-level simulation of a slice of the macro (20,000 devices, the held states for 1 ms at ss and ff)
  was set up during the review of R29 and did not finish: the simulator had not read the slice after 12 minutes.

1.1 against 1.2
---------------

=====================================  ==================  ==================
figure                                 1.1 (p32, p45)      1.2 (p44)
=====================================  ==================  ==================
``power_mw``                           105.0               82.97
own power at the workload (mW)         65.0                42.97
six 512x32 SRAMs (mW)                  26.78               8.68
two 256x32 SRAMs (mW)                  6.19                1.54
top cells (mW)                         21.31 (21.33)       22.04
top ``clock_power_mw``                 4.67                4.65
top ``sequential_power_mw``            5.23                5.22
top ``combinational_power_mw``         11.43               12.17
``sora_match`` (mW)                    10.70               10.70
setup, func ss (ns)                    +0.753              +0.921
hold, func ff (ns)                     +0.125              +0.121
setup, shift ss (ns)                   +3.122              +3.435
flat timing, setup / hold (ns)         +0.752 / +0.122     +0.920 / +0.102
clock skew (ns)                        0.254               0.400
port skew, clk_core ss (ns)            --                  0.173
cells, synthesized top                 12,304              12,336
cells, placed top                      --                  16,816
cell area, top (um2)                   212,599             211,452
utilization, top                       49.8%               49.8%
static drop, VDD                       0.379%              0.296%
DRC markers, router violations         0, 0                0, 0
=====================================  ==================  ==================

The 1.1 parts by kind come from run p45, sign-off's power alone on 1.1's ECO layout built again from its release
commit (94.30 mW without the partition, the 105.0 mW of p32 with it); the rest of the 1.1 column is p32's. The
top's combinational power is 0.74 mW above 1.1's in the new layout, which has 2,085,107 um of signal wire against
the ECO layout's 1,941,500 um. The setup margin is better than 1.1's and below 1.0's +0.985 ns: the
worst path is ``u_config.orbit_length[7]`` to ``u_align.step_offset[0]``, the alignment's offset arithmetic into a set
flop, the family of 1.0's worst path, which the SRAM gates do not touch. The clock skew figure grew from 0.254 to 0.400 ns with the gated SRAM clock pins, which
sit behind a gate delay; the port skew and the flat target check are within their limits. The 16 new gates, the 8
``wrote0`` registers and their enable logic add 32 cells to the synthesized top; the top's cell area fell by 1,147 um2 against 1.1 in the new layout, and the
flat timing hold margin fell from +0.122 to +0.102 ns at ff.

Release runs
------------

Release 1.2 is commit ``632bf7f``. On a clean clone of it in the project's home, ``make signoff`` (p46, p47, 44
minutes) gave SIGNOFF PASS at both levels, 28 and 34 checks passed with lock, record, rebuilt, frozen and goals,
and every own check passed. ``signoff run --release`` at both levels (p48, p49, the top's beside p47 for part of
the time) gave SIGNOFF PASS with nothing open and 17 of 17 faults caught. Every figure equals p43's and p44's:

.. code-block:: text

   SIGNOFF PASS sora_match: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sora_lct: 34 passed
   power_mw 82.973 (at most 85)
   frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes

What failed or stayed unchecked
-------------------------------

- The SRAM figures rest on the kit's typical views, which charge a flat energy for each clock edge (R31). The
  saving in silicon is smaller; the 1.1 figure is an estimate of the same kind.
- A read held open between its port's edges was not simulated at transistor level (R29).
- Sign-off's rtl check leaves ten compare points to random simulation, as in 1.1 (Sora-LCT verification notes, Release
  1.2); ``make rtl-rest`` proves them.
