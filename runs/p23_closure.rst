Runs p23 to p27: closure findings, hand-off views and release 1.0
=================================================================

A reading of the signed-off design before hand-off gave six findings (design review R23 to R28). R24
reopened the frozen RTL: the clock gates of the lookup and the LCT builder take ``scan_en`` as their
test enable, where they took ``test_mode`` and so were open in capture cycles. The top now stops at
elaboration for any COPAD_SLOTS but 8. The other four were settled by new checks and tests: the
outline goals in the specification's limits (R23), the SRAM dout distance check (R25), the SRAM paths
with the SRAM's arc counted twice (R26) and the fifo run's outcome branches (R27). Each new check was
first seen to fail on a bad input, and the new capture-mode section of ``+test=reset_core`` failed with
four errors on the RTL with the word gate opened by ``test_mode``.

The same work committed the top's abstract and timing models in ``views/``, which sign-off now compares
with those that ``make handoff`` writes from its own layout, and eleven planted faults, three of them
run only at a release.

Runs
----

- p23 is ``make signoff`` on a clean clone of commit ``410ad3b``, the first with the changed RTL. The
  partition passed. The top passed every check but ``record``, because its setup slack had moved from the
  recorded +0.427 ns to +0.985 ns and the new ``die_aspect`` figure was not yet in ``runs/signoff.csv``.
  The project's own checks passed. Its layout gave the committed views.
- p24 (``sora_match``) and p25 (``sora_lct``) are ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
  of commit ``f5c7856``, which renewed ``runs/signoff.csv``. The rebuilt views equalled the committed ones,
  so the flow laid out the same design as in p23, and all figures below are the same in both runs.
- p26 (``sora_match``) and p27 (``sora_lct``) are ``make signoff`` without ``--record`` and then
  ``signoff run --release`` at both levels, on a clean clone of the release commit (Release).

::

   SIGNOFF PASS sora_match: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sora_lct: 31 passed; not applicable: lock, frozen, record
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       8 of 8 items passed (note: 3 faults are planted only at a release)
   flat timing func ss_100C_1v60: setup 0.962, hold 0.336, u_match setup 1.481, u_match hold 1.429 ns
   flat timing func ff_n40C_1v95: setup 4.333, hold 0.119, u_match setup 4.858, u_match hold 0.385 ns
   sram dout: 8 macros, 448 pins used, 64 unused, worst distance 83.0 um (u_lct_builder.gen_table[0].u_ram.u_macro/dout1[2]), limit 100 um: PASS
   sram arcs x2: 868 pins timed, worst slack 1.240 ns (512x32 dout0, u_lookup.gen_copy[1].gen_bank[0].u_ram.u_macro/dout0[7]): PASS

The lock check is not applicable in a clone outside the project's home, and ``record`` is not compared in
a run that writes it.

Figures
-------

==============================  ==========  ==========  ==========
figure, sora_lct                p20         p25         p27
==============================  ==========  ==========  ==========
setup, func ss (ns)             +0.427      +0.985      +0.985
hold, func ff (ns)              +0.115      +0.125      +0.125
setup, shift ss (ns)            +2.993      +3.334      +3.334
clock skew (ns)                 0.262       0.256       0.256
static drop, VDD (%)            0.383       0.379       0.379
power (mW)                      105.4       105.0       105.0
cell area (um2)                 216,825     212,564     212,564
synthesized cells               12,291      12,233      12,233
==============================  ==========  ==========  ==========

The die is 2,790.72 x 1,860.48 um (aspect 1.500, 5,192,079 um2) in all three runs.

The partition's RTL did not change, and p24 gave the figures of p19: setup +0.964 ns, hold +0.139 ns,
drop 0.028%, 10.7 mW.

The synthesized top lost 58 cells. The lookup and builder gates now take the same test enable as the other
gates, so the netlist and the scan-enable tree changed slightly. The top's setup moved by +0.56 ns. Its worst
path in p20, the packet CRC into ``u_config.bad_packet_pending``, now has more than 1 ns. Both layouts met, and
the move is the spread between layouts of nearly the same netlist, so it was not followed further.

Worst paths
-----------

The worst setup path of the top (func, ss, p25) starts at ``u_config.check_valid`` and ends at
``u_align.step_offset[0]``, both in the west band::

   3.7598 ^ u_config.check_valid$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_4)
   4.9220 v u_config.check_valid$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_4)
   7.6408 v u_align._1622_/COUT (sky130_fd_sc_hd__fa_2)
  12.2107 v u_align._1651_/SUM (sky130_fd_sc_hd__fa_2)
  14.2620 v u_align.step_offset[0]$_DFF_PP1_/D (sky130_fd_sc_hd__sdfstp_1)
  -0.6151   library setup time
   0.9847   slack (MET)

It is the alignment's offset arithmetic behind the configuration check: a chain of five full adders and
three majority gates, about 7 ns of cells and little wire. The endpoint is a drive-1 set flop whose setup
alone is 0.62 ns. The worst hold path (func, ff) runs from ``gem_cluster[130]`` through its input buffer
into a FIFO word register, +0.125 ns, and it is set by the input delay, which counts from the mean clock
arrival, against that register's later clock.

The partition's worst setup path (func, ss, p24) runs from the stub register ``strip[8]`` into
``compare_match[95]``: the half-strip difference (three full adders), the window compare as a chain of OR
gates, and the candidate select, +0.964 ns, about 9.4 ns of cells. Its worst hold path runs from
``stub_word[9]`` into ``strip[2]``, +0.139 ns, behind a delay buffer that the repair inserted.

The pictures (``doc/sora_lct_route.png`` and ``doc/sora_match_route.png``, from p25 and p24) show the top's
west band dense with the input and alignment logic, the row channels of the lookup field and the column
channel between the two copies carrying the read data east, and the partition filled evenly with no
empty area. Neither worst path crosses the macro field or a channel mouth, so both levels are limited by
logic depth, not by wire. The next change to the top's layout would be to let the setup repair run to a
larger margin, so that it sizes up the alignment chain and its drive-1 endpoint, and to keep the alignment
and configuration units together at the stub pins with a region. In the partition the next change would
be a region for each pairing's compare column beside its stub registers, which would shorten the fanout of
the stub fields. Neither is needed to meet the specification.

Review paths
------------

``make review-paths`` on the p25 layout, ss (SRAM figures rest on typical-only views and are estimates)::

   read data out          slack   1.690 ns  u_lookup.gen_copy[1].held0[7]$_DFF_P_/D
   address and data in    slack   1.575 ns  u_lookup.gen_copy[0].gen_bank[0].u_ram.u_macro/web0
   pop register           slack   3.672 ns  u_copad.pop_index[75]$_DFF_P_/D

=============  ===========================  ===========================
group          512x32, slack with arc x2    256x32, slack with arc x2
=============  ===========================  ===========================
addr0          +2.915                       +7.314
csb0           +3.722                       +5.377
web0           +1.472                       +5.377
addr1          +5.290                       +9.413
csb1           +2.349                       +6.019
dout0          +1.240 (arc 0.449)           unused
dout1          +1.494 (arc 0.427)           +4.269 (arc 0.379)
=============  ===========================  ===========================

Release
-------

p26 and p27 are the release run of version 1.0: ``make signoff`` and then ``signoff run --release`` at both
levels on a clean clone of commit ``88f9c21``, tagged ``v1.0``, inside the project's home so that the lock check
runs. ``make signoff`` took 49 minutes, beside another run, and the release runs 46 minutes, of which the top's
eleven faults took 5. Every check passed at both levels in both runs, and all the project's own checks passed::

   SIGNOFF PASS sora_match: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS sora_lct: 33 passed; not applicable: frozen
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  faults       11 of 11 items passed, 310 s
   PASS  record       21 of 21 items passed

The release runs gave the figures of p25 to the last digit, so the p27 column above equals p25's. The rebuilt
views equalled the committed ones again. A trial ``signoff run --release`` on the p24 and p25 clone before the
release commit had also passed at both levels, with 11 of 11 faults caught.

Not checked
-----------

Metal fill and the density rules were not run. The SRAM timing rests on typical-only views, so every
SRAM figure is an estimate. Of the four gates of the lookup and the builder other than the word gate, no
bench run can show an enable fault at the ports; only scan capture tests them.
