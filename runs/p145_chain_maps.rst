p145 and p146: scan chain maps of releases 2.0 and 2.1
======================================================

Release 2.1 rebuilt the top's clock tree on 2.0's placement and kept the chain lengths of 2.0. Equal lengths do not
show that a pattern set made for 2.0 loads the same flops in 2.1, since the stitch orders flops by location and the
repair steps after it may insert buffers or inverters on the scan links. p145 compares the two routed layouts flop by
flop (``make chain-compare``, ``scripts/chain_map.py``).

The map of a layout lists, for every chain from ``scan_in`` to ``scan_out``, each flop's position, its path, the count
of inversions (mod 2) from ``scan_in`` up to its scan data pin and the clock port its clock is traced to, with the
partition's chains spliced in under ``u_match``. Two maps are equal when they hold the same chains with the same
lengths and inversions at ``scan_out``, and the same flop, inversion and clock at every position.

Inputs
------

- 2.0: a clean clone of its release commit ``4f6a7e3``, with ``make views-sora_match layout-top`` (3 minutes). The
  abstract, the three timing models and both spare maps that this build wrote equal the views committed at that
  commit, so the build is 2.0's release layout.
- 2.1: the routed netlists of p141 and p142, ``make signoff`` on a clean clone of the release commit ``e950a59``.
- The synthesized netlists of both levels are identical in the two builds, and so is the partition's routed netlist.
  The top's routed netlists differ in the clock tree and the repair buffers.

p146 repeated the comparison on a clean clone of ``b218f9e``, the commit that holds the target, with both levels of
2.1 laid out there (``make views-sora_match layout-top``, then ``make chain-compare``; 3 minutes in all). Its top's
routed netlist equals p142's byte for byte, its abstract, timing models and spare maps equal the committed views,
and the comparison and its three changed maps gave the lines below again.

Result
------

::

   build/scan/chains/base.map: 8 chains, 5240 flops
   build/scan/chains/sora_lct.map: 8 chains, 5240 flops
   PASS chain maps equal: 8 chains, 5240 flops, each at the same position with the same inversion and clock; chains inverted at scan_out: none
   chain 3 position 100: flop u_copad.pop_pad[60]$_DFF_P_ against u_copad.pop_pad[51]$_DFF_P_
   PASS chain compare with two flops of chain 3 swapped failed as it must
   chain 5 position 200: inversion 0 against 1
   PASS chain compare with an inversion flipped on chain 5 failed as it must
   chain 4 position 54: u_copad.pop_pad[42]$_DFF_P_ taken off its chain
   chain 4: 409 flops against 408
   PASS chain compare with a flop taken off chain 4 in the netlist failed as it must

=======  =====  =====  ==========================
chain    2.0    2.1    clock
=======  =====  =====  ==========================
0        975    975    clk_gem
1        981    981    clk_gem
2        407    407    clk_core
3        407    407    clk_core
4        409    409    clk_core
5        417    417    clk_core
6, 7     822    822    clk_core (partition)
=======  =====  =====  ==========================

The two maps are equal line for line below their first line, which names the netlists (SHA-256 of the rest
``2a309410ead6f2ca4607ce7df9b640fa44fad9c6e8650b95447047646ea335dd``). No chain of either release has an
inversion between a flop and its neighbours: every flop loads its bit as shifted in. A pattern set made for 2.0
therefore shifts into and out of 2.1's chains bit for bit. Its expected responses also rest on the logic, which both
releases synthesize identically, and on each layout netlist's equivalence to its synthesized netlist, which sign-off
proves.

What was not checked
--------------------

- No pattern set made for 2.0 was applied to 2.1. The capture simulation of 2.1 (Sora-LCT verification notes, Release
  2.1) draws its own patterns.
- The comparison judges the routed netlists, not the GDS; sign-off's LVS ties each netlist to its layout.
- The bad case that takes a flop off its chain uses ``scripts/scan_chains.py --bypass``, which stops with a Python
  error on a flop whose scan input net is an escaped name (chain 4 positions 50 to 53 here). The target takes the
  first flop from position 50 that the script accepts. The script is left as it is: the capture simulation's bad case
  also uses it, on a flop that it accepts.
