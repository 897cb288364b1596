p147: the alignment and GEM reset defects of release 2.1, before and after the mend
===================================================================================

Release 2.1 paired GEM and stub crossings by their labels alone. The read side ran only while the phase was locked
and held a word ahead of its target without bound, so words that waited in the FIFO through an unlocked phase were
popped as aligned an orbit later, and a GEM stream two or more crossings off still aligned or paired stale words.
The GEM labels took a repeated marker offset three crossings before the stub labels, a GEM reset cleared the drop
count on its way into clk_core, and the read side's clear reached core registers that kept running by paths of
different lengths. The mend is in the RTL of ``b7d89f6`` and the interface notes (Changes from release 2.1).

Each defect got a test in the bench or the reset path check. The tests were run on the mended RTL, where every run
passes, and on release 2.1's RTL (``80cb0ca``) with its ID changed to 0x5C7A04 so that ID readbacks do not mask the
rest, in a copy with the bench's report limit lifted so that every failing cycle is listed (Verilator).

Bench on release 2.1's RTL
--------------------------

============  ======  ================================================  =================================================
run           errors  new scenario (first row)                          failing cycles in it
============  ======  ================================================  =================================================
strobe        20      words that waited through an unlocked phase       837 to 852 and 865 to 868: LCTs from kept words
                      (687)
reset_core    22      core reset alone, source back on a marker         698 to 701: LCTs from kept words
                      crossing (524)
fifo          140     words kept over each full-FIFO stall (494)        570 to 1,033, eight stalls: LCTs from kept words
fifo                  drops at a GEM reset (1,052)                      1,136 and 1,137: FIFO_OVERFLOW readback
align         88      GEM markers two late and six early (990)          1,018, 1,019, 1,304 and 1,305: the GEM_BC0_MISMATCH
                                                                        and STATUS readbacks
align                 single GEM marker 16 late (1,616)                 1,624 to 1,627 and 1,786 to 1,789: LCTs from the
                                                                        crossing 16 on
align                 ORBIT_LENGTH written below the labels (1,832)     1,894, 1,895, 1,914 to 1,947
bc0           36      both markers moved by +1, +2 and -1 (1,896)       1,974 to 1,979, 2,076 to 2,083 and 2,170 to 2,173:
                                                                        LCTs from the crossing off by the move
============  ======  ================================================  =================================================

The other failing cycles of these runs, and the failures of reset_gem (18 errors) and align_phase2 (6), come from
the expectations that the mend changes everywhere: a word is taken one edge later, and the three crossings after a
GEM marker that sets or moves the labels are held off. config, random, review, tables and workload pass on both.

The fault ``full_fifo_overwrites`` (a word at a full FIFO written over the oldest one) no longer changed an output
once the kept words leave unused, and the fifo run passed with it planted. The fifo case now reads STATUS in the
crossing that locks the phase after a stall, where the fault clears the GEM labels (0x11 against 0x15), and the
run fails with it. The other 13 bench faults fail their runs on the mended RTL as before.

Reset path check
----------------

The check's new part follows each clear that a path from the reset pins passes to the inputs behind it, and fails
on one that the same clear does not reset. On release 2.1's synthesized top (``make synth-sora_lct`` at ``80cb0ca``):

::

   reset paths: FAIL, 349 endpoints are reached through a clear that does not reset them (25 more accepted)

Most of them are the copad builder's pop registers behind ``read_count``, and the rest the configuration's event
registers and ``align_lost``, the label offsets, two response registers and the copad pop gate. On the mended top
(``make reset-paths-synth``):

::

   reset paths: PASS, no path from rst_core_n rst_gem_n reaches the 468 SRAM input pins, and their clears reach only inputs that they reset (22 accepted)
   PASS reset paths synth

The 22 accepted are the synchronizers' first stages, the read reset's first sampling stage, the FIFO entries and
their clock gates behind the write side's clear, and the overflow toggle, each with its reason in the script. Both
bad cases fail as they must (``make test-reset-paths``).

Function checks
---------------

``signoff run signoff/sora_lct.toml --only lock,design,bench,coverage,mutants`` on the mended RTL: all pass. The
mutant survivors are 90, 104 and 105, which are 2.1's 90, 103 and 104 renumbered (``wrote0`` of one bank, the
lookup's bank hit stuck at 1, ``u_stub_in.phase_a`` never reset).

Not run
-------

- Gate-level or timed simulation of a GEM reset in mid-cycle: a zero-delay simulation clears everything before the
  edge, so the reset path check stands for it.
- The reset_gem, align_phase2 and random runs gained no scenario.
