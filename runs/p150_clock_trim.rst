p150 to p158: release 2.2's clock trim and sign-off
===================================================

The first layouts of release 2.2 kept 2.1's clock plan (Sora-LCT floorplan notes, Clock tree). On 2.1's spare
plan (p148) sign-off's ``clock_skew_ns`` was 0.175 ns at ss; once the top's spare plan was made again from 2.2's
placement (p149), it read 0.311 ns against the goal of 0.25, and that was the one check of the top that failed.
The runs below start from p149's placed database, which the flow rebuilds exactly (p149 rebuilt from an empty
build folder gave its figures to the last digit), and change only ``flow/scripts/clock_trim.tcl``.

Why p149 spread over 0.311 ns
-----------------------------

Sign-off's ``clock_skew_ns`` is the spread of the top's ``clk_core`` registers' arrival at ss, each taken midway
between its early and late arrival. The clock tree report of p149 (``make clock-tree``) grouped by tree cell, each
cell with the mean offset of the registers below it from the mean of all 1,671 (3.233 ns):

==================================  ==============  =========  ================  ==========================
cell                                master          registers  mean offset (ns)  offsets below it (ns)
==================================  ==============  =========  ================  ==========================
``u_response_gate.u_cell``          ``sdlclkp_4``   150        +0.152            +0.141 to +0.180
``u_output_gate.u_cell``            ``sdlclkp_4``   65         +0.127            +0.085 to +0.150
``clkbuf_leaf_1_clk_core``          ``clkbuf_8``    310        +0.095            -0.047 to +0.180
``u_copad.u_pop_gate.u_cell``       ``sdlclkp_4``   320        -0.076            -0.087 to -0.067
``clkbuf_leaf_7_clk_core``          ``buf_16``      53         -0.086            -0.131 to +0.021
``clkbuf_leaf_15_clk_core``         ``buf_6``       12         -0.131            -0.131 to -0.129
``clkbuf_leaf_21_clk_core``         ``buf_4``       7          -0.130            -0.131 to -0.129
==================================  ==============  =========  ================  ==========================

The latest registers are the response and output registers in the east region, each behind its clock gate. Both
gates hang on ``clkbuf_leaf_1_clk_core`` at (1,684, 1,080) um, the response gate beside it at (1,596, 1,047) um
and 650 um west of its registers, and their branches run five cells below that buffer where the rest of the tree
runs three: the gate takes 0.48 ns, and a ``clkinv_8`` beside it drives the 330 um wire east. The earliest are two
leaves in the west gap, the next cells below a ``buf_16`` that they stand beside.

The trim on the routing step's global routes brought the leaf spread from 0.269 to 0.256 ns, and the trim on the
extracted wires took it from 0.252 to 0.292 ns (the flow's reports ``5_1_clock_trim.txt`` and
``5_2_clock_trim.txt``). It tried each leaf at the other sizes of its cell and of its driver, and no such size moved
a whole gated branch. Upsizing a leaf of the response gate slowed its siblings, and each trial was judged against
the offsets that the trials before it had left, so the siblings drifted later by up to 0.02 ns a trial: the last
leaf of the branch ended 0.18 ns late. The leaves were also judged by their offset at the pass's start, so the copad
gate's inverter ``clkbuf_0_u_copad__0001_`` went from ``inv_12`` to ``inv_6``, ``inv_16``, ``inv_6`` and so on,
once for each of its ten leaves.

Runs
----

Each run is the top's flow from the same placement (``make layout-top``, 8 threads), then ``signoff run --only
timing`` and ``make clock-tree``. The leaf spread is the flow's own, after the trim on the global routes and after
the trim on the extracted wires; the register spread is sign-off's at ss, tt and ff.

======  ==================================================  ==============  =====================  ===============
run     trim                                                leaf spread     clock_skew_ns, ss      setup / hold
                                                            (ns), global,   (tt, ff)               (ns)
                                                            extracted
======  ==================================================  ==============  =====================  ===============
p149    2.1's: the leaf and its driver                      0.256, 0.292    0.311 (0.164, 0.121)   +0.833 / +0.114
p150    up to six cells above the leaf, through clock       0.202, 0.214    0.234 (0.135, 0.108)   +0.840 / +0.111
        gates; trials against the pass's start; no trial
        may widen the leaves' spread
p151    p150, each leaf judged by its offset now            0.202, 0.237    0.256 (0.155, 0.124)   +0.814 / +0.112
p152    p151, a buffer ahead of an early leaf that no       0.203, 0.226    0.251 (0.163, 0.129)   +0.826 / +0.113
        size brings in (``clkbuf_1`` to ``buf_2``)
p153    p152 with buffers up to ``buf_8``                   0.178, 0.184    0.195 (0.129, 0.108)   +0.853 / +0.108
======  ==================================================  ==============  =====================  ===============

Setup is at ss and hold at ff, sign-off's worst of both modes. In p150 the cells above the leaves pulled the gated
branches in: ``clkbuf_2_0_0__2795_`` from ``inv_12`` to ``inv_16`` and ``clkbuf_5_3__f_clk_core``, above both
gates, from ``inv_12`` to ``inv_16``, and the response gate's registers came to +0.062 to +0.103 ns. The two early
leaves of the west gap then bound the spread (-0.127 ns). p151 mended the swaps of the copad gate's inverter; its
spread differs from p150's by the changes that it made, within the 0.03 to 0.05 ns by which the trim's estimates
miss sign-off's arrivals at single leaves. In p152 no buffer from ``clkbuf_1`` to ``buf_2`` brought
``clkbuf_leaf_15_clk_core`` or ``clkbuf_leaf_19_clk_core`` nearer the mean on the global routes, and in p153 a
``buf_8`` ahead of ``clkbuf_leaf_15_clk_core`` and of ``clkbuf_leaf_21_clk_core`` brought them in. p153's earliest registers are the ``clkbuf_leaf_19_clk_core`` leaf's, -0.084 ns, and its latest
the response gate's, +0.110 ns.

Sign-off of the layout
----------------------

p154 is ``make signoff-sora_lct SIGNOFF_FLAGS=--record`` and ``make -k signoff-checks`` on the working build at
``5a61bee`` (p153's trim), with the partition built in the same folder: the flow rebuilt p153's layout to the last digit, and sign-off
gave SIGNOFF PASS at the top, 33 checks passed with ``record`` renewed (19 figures written to ``runs/signoff.csv``),
20 of 20 planted faults caught and the goals 10 of 10: ``clock_skew_ns`` 0.195 ns at ss (tt 0.129, ff 0.108),
``power_mw`` 81.35, die 3,876,181 um2. The project's checks all passed. The hand-off views and spare maps were
committed from this build (``make views-release``); the spare maps equal p149's.

p155 and p156 are ``make signoff`` on a clean clone of the release commit ``e78d9f7``, whose build started empty
(24 minutes): SIGNOFF PASS at ``sora_match`` (28 passed) and at ``sora_lct`` (34 passed, ``record`` compared against
p154's), the project's checks passing with the same 135 lines as p154, and every sign-off figure equal to p154's
but the simulator's run time. p157 and p158 are ``signoff run --release`` on that build: SIGNOFF PASS at both
levels, 28 and 34 passed, the top's fault check 24 of 24 items with the faults planted only at a release.

What stays open
---------------

- The response and output gates' branches still run about 0.1 ns behind the mean: the trim reaches them only by
  sizes, and no feed aims a register clock gate's input the way the SRAM gates' are aimed.
- The trim's estimates on the extracted wires missed sign-off's arrival at single leaves by up to 0.05 ns in these
  runs, so a spread near the goal in the flow's own figures is not enough; p153 leaves 0.055 ns to the goal.
- The delay buffers are added on the global routes only. On the extracted wires the trim may only resize.
