p159 to p169: words of age eight popped as aligned, and release 2.3
====================================================================

Release 2.2 forced a FIFO word out at the edge at which its age reached eight, but its ``aligned`` term had no age
condition, so a word of that age on its target was still popped as aligned. After a relock the read side empties a
full FIFO one word an edge, about four crossings, and meanwhile the labels alone decide. After a core reset released
just before a GEM marker crossing, the kept words carry labels that count from that marker, and a relock on the next
stub marker sets the stub labels to 0, so one kept word meets its target an orbit late. After a strobe restart and a
silence the kept words' GEM labels count on from before the silence, with the same result. The mend (``82508a3``)
adds the age to ``aligned`` in ``sora_align`` and leaves such a word unused in the model; the ID moves to 0x5C7A05.

p159: lead sweep
----------------

``tests/model/lead_sweep.py`` runs the model on a steady stream at an orbit of 20 crossings with identity copads,
the clk_gem edge of each word a fixed lead before E(M), and counts the LCTs of crossings 100 to 159 (60 expected)
under each of the model's eight synchronizer outcomes. It was run on the mended model and on 2.2's
(``git show e78d9f7:tests/model/sora_model.py``, ``--model``), leads 6.125 to 17.875 cycles in steps of 0.25:

=====================  =======================  =======================
lead (cycles)          outcomes aligned, 2.3    outcomes aligned, 2.2
=====================  =======================  =======================
6.125 to 7.875         0 of 8                   0 of 8
8.125 to 8.875         4 of 8                   4 of 8
9.125 to 13.875        8 of 8                   8 of 8
14.125 to 14.875       4 of 8                   8 of 8
15.125 to 15.875       0 of 8                   2 of 8 (2 more partly)
16.125 to 17.875       0 of 8                   0 of 8
=====================  =======================  =======================

The mend takes the upper end of the lead that aligns at every outcome from about 15 to about 14 cycles, the end
that the specification's FIFO sizing already used. The nominal 11.5 cycles and a marker offset of one crossing
either way (9.5 and 13.5 cycles) align at every outcome. The sweep is the model's; the RTL was not swept over the
lead, and the bench runs it at the leads of its cases.

p160: bench on 2.2's RTL and on the mended RTL
----------------------------------------------

Two scenarios were added to the bench, each from the defect's description:

- reset_core: a core reset alone, released six crossings before a GEM marker crossing M of an orbit of 24, so that
  M's marker word is the first word kept. The source stays silent until M + 24 and strobes from there with its
  marker. No LCT may come from M + 24 to M + 50, and LCTs must come from M + 51 on, after the next GEM marker.
- strobe: two strobe faults and a silence of 25 crossings at an orbit of 20, the source back one crossing before its
  marker, the kept words carrying the copads of the stub crossings an orbit on. No LCT may come until three
  crossings after the next orbit's marker, and LCTs must come from there on.

On a clone of ``ade4767`` (2.2's RTL) with the new case files, both runs fail, with the simulator and with Verilator
alike, on an LCT built from a kept word:

::

   ERROR test reset_core cycle 846 (10576.075 ns): lct_word[31:0] expected 00000000 (outcome branch 0) seen b1797f25
   ERROR test reset_core cycle 847 (10588.550 ns): lct_word[31:0] expected 00000000 (outcome branch 0) seen b1797f25
   BENCH FAIL test reset_core
   ERROR test strobe cycle 1031 (12883.950 ns): lct_word[31:0] expected 00000000 (outcome branch 0) seen d16ac6a6
   ERROR test strobe cycle 1032 (12896.425 ns): lct_word[31:0] expected 00000000 (outcome branch 0) seen d16ac6a6
   BENCH FAIL test strobe

On the mended RTL both pass, and every other case, generated again from the mended model, is unchanged but for the
ID readbacks of config and random. The fault patches ``head_by_fixed_delay`` and ``pops_during_label_move`` edit the
``aligned`` line and were written again on the mended line with the same fault; the other 22 apply as they were. A
new fault, ``aged_word_popped_aligned``, takes the age term out again; ``signoff run --only faults`` on p165's build
passed 21 of 21 items, the fault failing reset_core and strobe at the same cycles as 2.2's RTL.

p161 to p165: the mended top laid out
-------------------------------------

The partition does not change, but its bench runs the top's RTL, so it was signed off again. The top was laid out
from the mended RTL with 2.2's flow (``make layout-top``, 8 threads, about 4 minutes), and each layout was judged by
``make signoff-sora_lct SIGNOFF_FLAGS=--record`` and ``make -k signoff-checks``. A first layout of the mend without
the ID change was stopped during sign-off once the ID change followed, and is not counted.

- p161: the top's sign-off before the views and the partition's report were renewed. It failed only ``rebuilt``
  (2.2's views) and ``levels`` (the partition's report older than ``sora_config.sv``), 31 passed.
- p162: ``make signoff-sora_match``, SIGNOFF PASS, 28 passed, the partition's figures unchanged.
- p163: p161's layout with its views committed in the working tree: SIGNOFF PASS at the top, 33 passed,
  ``clock_skew_ns`` 0.210 ns. Three project checks failed. The reset path check found the write side's reset
  synchronizer stage stitched ahead of ``u_gem_fifo.write_count[0]``, whose SCD its clear reached. The capture
  simulation never saw the gate of FIFO entry 6 open, none of its 24 clk_gem captures having drawn that write
  pointer. The spare check found one register 324.4 um from an island and the counter-clear group ``overflow``
  one ``o211a_2`` short within 250 um. This layout also came out with a clock insertion 1.1 ns above the others at
  ss (sign-off's ``clock_arrival`` 4.352 ns against 3.094 in p165) and 1,268 hold buffers; it was not looked into
  further, since the spare plan was made again.
- p164: the spare plan made again from p163's registers (28 islands, 34 units), the reset path check skipping scan
  data inputs whose SCE the SDC holds at 0, and the capture run at 96 patterns. SIGNOFF PASS at the top,
  ``clock_skew_ns`` 0.200 ns, and every project check passed but the spare count: 510 spare cells, 3.06% of the
  placed cells against 3.0%.
- p165: the plan made again from p164's registers (25 islands, 31 units). SIGNOFF PASS at the top, 33 passed, and
  every project check passed. Its views, record and picture are the release's.

==========================  ==============  ==============  ==============  ==============
figure                      2.2 (p154)      p163            p164            p165
==========================  ==============  ==============  ==============  ==============
setup, func ss (ns)         +0.853          +1.194          +0.902          +1.004
hold, func ff (ns)          +0.108          +0.111          +0.108          +0.108
setup, shift ss (ns)        +3.600          +3.340          +3.877          +3.267
clock_skew_ns, ss           0.195           0.210           0.200           0.202
clk_core arrival at ss,     3.244           4.352           3.275           3.094
sign-off's figure (ns)
cell area (um2)             216,419         227,693         218,653         219,518
power (mW)                  81.35           81.87           81.43           81.84
spare islands, cells        24, 450         24, 450         28, 510         25, 465
worst register to island    228.2 um        324.4 um        192.1 um        235.4 um
==========================  ==============  ==============  ==============  ==============

The reset path finding is a scan data input: a mux-scan flop takes SCD only while SCE is 1, and the functional SDC
holds scan_en at 0, so the check now leaves out SCD pins whose SCE simulates to 0 under the loaded case analysis
(3,659 on p165's top) and has a third bad case, a cleared register feeding the SCD of a flop whose scan enable no
case analysis holds, which it refuses. At 96 patterns the capture compares 506,208 bits on both clocks with none
wrong, every gate seen open and closed.

p165 in detail
--------------

The global route ends 2,550 gcell edges over by 3,067 tracks, 180 of them short of tracks (2.2: 3,050 by 3,566, 660
short); detailed routing ends clean. The clock insertion at ss, ideal edge at the pins, 5% derates
(``make clock-latency``):

::

   clock     sinks                       count early min  late max      mean    spread
   clk_core  SRAM clk0                       8     2.632     3.100     2.856     0.182
   clk_core  SRAM clk1                       8     2.584     3.112     2.836     0.244
   clk_core  port registers                206     2.596     3.034     2.826     0.157
   clk_core  top registers                1671     2.572     3.055     2.808     0.202
   clk_core  u_match registers            1644     2.664     3.031     2.838     0.082
   clk_gem   top registers                1958     1.460     1.664     1.558     0.048

Sign-off's mutant check gives the survivors 90, 104 and 105 on the same lines as in 2.2. The scan chains have 2.2's
lengths (976, 982, 414, 415, 415, 427, 822 and 822 flops), but the order of the top's six chains differs from 2.2's,
with 3,540 differences (``scripts/chain_map.py compare`` on p154's and p165's routed netlists); the partition's two
are equal.

p166 to p169: release 2.3
-------------------------

The release commit is ``a6195b3``: the views, record and picture of p165 (``dbde7b1``) and the new fault. On a clean
clone of it with an empty build folder, ``make signoff`` (p166 and p167, 8 threads) exited 0 after 23 minutes:
SIGNOFF PASS at ``sora_match`` (28 passed) and at ``sora_lct`` (34 passed, with lock, record, rebuilt, frozen,
goals and 21 of 21 fault items), and every project check passed. Every figure of the top's report equals p165's but
the bench's run time. The release runs on that build, ``signoff run --release`` at each level:

- p168: ``sora_match``, SIGNOFF PASS, 28 passed.
- p169: ``sora_lct``, SIGNOFF PASS, 34 passed, with 25 of 25 fault items, the four release-only faults among them
  (their synthesis, layout or scan builds run in the release run). Its summary lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  bench        16 of 16 items passed, 17 s
   PASS  crossings    8 of 8 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 44 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 57 s
   PASS  electrical   19 of 19 items passed, 65 s
   PASS  corners      12 of 12 items passed, 66 s
   PASS  slack        45 of 45 items passed, 67 s
   PASS  frozen       4 of 4 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  macros       15 of 15 items passed, 82 s
   PASS  gatesim      24 of 24 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 95 s
   PASS  clocks       16 of 16 items passed, 106 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  exceptions   3 of 3 items passed, 107 s
   PASS  sdc          23 of 23 items passed, 107 s
   PASS  power        4 of 4 items passed, 118 s
   PASS  ir           2 of 2 items passed, 149 s
   PASS  routing      6 of 6 items passed, 253 s
   PASS  rtl          7 of 7 items passed, 256 s
   PASS  lvs          12 of 12 items passed, 412 s
   PASS  drc          3 of 3 items passed, 749 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       25 of 25 items passed, 441 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sora_lct: 34 passed

``.ci/run`` with an empty HOME on a clean clone of ``a6195b3`` passed in 2 minutes 41 seconds.
