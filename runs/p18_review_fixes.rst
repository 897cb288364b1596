Runs p18 to p20: the core reset sequence and the restart's label clear
======================================================================

A second reading of the plan gave four cases (design review R19 to R22). Each was first written as a
test or a check and run on the design as it stood at commit ``7ceaa20``. Two failed there:

- R19. The new reset path check times paths through the registers' clear arcs. On the synthesized
  top it found ``rst_core_n`` reaching SRAM input pins (web0, csb0 and addr0 of the copad macros, and
  their read-port selects). Its first version stopped listing at 100 pins, the count below. The first
  path runs through ``u_stub_in.phase_a``::

     Startpoint: rst_core_n (input port)
     Endpoint: u_lookup.gen_copy[0].gen_bank[1].u_ram.u_macro
        0.47    0.51 v u_core_reset.u_second/Q (sky130_fd_sc_hd__dfrtp_2)
        3.47   10.33 v u_stub_in.phase_a$_DFFE_PP0P_/Q (sky130_fd_sc_hd__dfrtp_2)
        0.00   16.28 v u_lookup.gen_copy[0].gen_bank[1].u_ram.u_macro/web0 (sky130_sram_2kbyte_1rw1r_32x512_8)
     reset paths: FAIL, 100 SRAM input pins are reached from rst_core_n rst_gem_n

- R21. The new strobe case, run in the simulator on the RTL of ``7ceaa20``, failed with 136 mismatches.
  After a strobe one cycle early the stub labels stayed one crossing off, so no LCT left for nine
  crossings where the specification now gives them, and STUB_BC0_MISMATCH read 2 where it reads 0::

     ERROR test strobe cycle 626 (7831.575 ns): lct_word[31:0] expected c18837a4 seen 00000000
     ERROR test strobe cycle 697 (8717.300 ns): lct_word[31:0] expected 57000000 seen 57000002

R20 (clusters past pad 191) passed on that RTL unchanged, and R22 (packets after a reset) was settled
in the specification with a test.

Cause and fix
-------------

The core reset asserted asynchronously, so a clear could turn an SRAM select, write enable or address
multiplexer at any time in the cycle. ``sora_core_reset`` now samples the pin in two synchronizer
stages and a third register: the SRAMs are deselected from the second stage and the core's clears
follow one cycle later. The clears now start at a clock edge, and the sign-off command times them as
recovery paths from ``u_core_reset.third`` (+2.84 ns at ss in p20). A strobe restart now makes the
stub labels invalid.

The first placement in CI after the change stopped in the project's placement guard on
``u_core_reset.u_first/D``, which has no clocked arrival although the SDC bounds it by the max delay
from the pin (11.54 ns of slack). The guard now passes such a first stage only where every path to it
starts at a listed asynchronous input and meets that bound.

Runs
----

p18 is the top alone, routed and signed off in the working build from the changed RTL with the
partition's earlier layout. It passed every check but two: ``levels``, because the partition's
report was older than the RTL that its bench reads, and ``record``, because the figures moved. p19
and p20 are ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``3762997``, which
renewed ``runs/signoff.csv``::

   SIGNOFF PASS sora_match: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sora_lct: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing func ss_100C_1v60: setup 0.424, hold 0.340, u_match setup 1.495, u_match hold 1.086 ns
   flat timing func ff_n40C_1v95: setup 4.213, hold 0.114, u_match setup 5.261, u_match hold 0.318 ns
   PASS scan shift sora_match
   PASS scan shift sora_lct
   reset paths: PASS, no path from rst_core_n rst_gem_n reaches the 468 SRAM input pins

==============================  ==========  ==========  ==========
figure                          p15         p18         p20
==============================  ==========  ==========  ==========
setup, func ss (ns)             +0.608      +0.906      +0.427
hold, func ff (ns)              +0.067      +0.090      +0.115
clock skew (ns)                 0.495       0.313       0.262
static drop, VDD (%)            0.386       0.383       0.383
power (mW)                      106.0       104.7       105.4
cell area (um2)                 217,759     210,857     216,825
synthesized cells, top          12,284      12,291      12,291
==============================  ==========  ==========  ==========

The worst setup path of p20 is the packet check, from the stub input register through the CRC to
``u_config.bad_packet_pending``, which the change did not touch. p18 and p20 were routed from the
same RTL; p18 read the partition's views of the earlier session and p20 those of its own run. The
partition's layout and figures (p19) equal those of p14.

The design review's paths on the p20 layout at ss (``make review-paths``)::

   read data out          slack   1.502 ns  u_lookup.gen_copy[0].word2[11]$_DFF_P_/D
   address and data in    slack   1.204 ns  u_lookup.gen_copy[1].gen_bank[0].u_ram.u_macro/addr0[3]
   pop register           slack   3.541 ns  u_copad.pop_index[31]$_DFF_P_/D

Repeat
------

Runs p21 (``sora_match``) and p22 (``sora_lct``) repeated ``make signoff`` on a clean clone of commit ``7309659``,
whose design and flow equal those of ``3762997``, without ``--record``. Both levels gave SIGNOFF PASS with the record
check passing on all of its figures (18 at the partition, 20 at the top), and the project's own checks passed, so the
rebuild gave the same layouts and figures. The run took 41 minutes.

Not checked: metal fill and the density rules. The SRAM timing rests on typical-only views, so every
SRAM figure is an estimate.
