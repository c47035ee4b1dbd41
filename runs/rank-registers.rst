Ranking registers without constants
===================================

The ``rtl`` check failed on block ``pmm`` only through 416 reset-free registers of
``pmm_rank`` and the picks' bit 5 behind them. The network was built 64 wide
and registered whole 19-bit keys at every stage. The index bits that all keys
reaching a position share are constant, and at ``MACROTILES = 32`` so is the
whole upper half. Synthesis replaced these flops by their constants, and the
check kept them as free state. That is cause 2 of the earlier trace of the rtl
check.

Change
------

``pmm_rank`` now builds only the groups of eight that hold a macrotile below
``MACROTILES``, and a merge node without a second list passes its first list
through the same registers, so ``done`` still comes 8 cycles after ``start``.
At 32 there are four groups, one level-2 node, and level 3 only delays the
list. A missing entry is a zero key, which never ranks above a real one.

Every key register is a new ``pmm_rank_register``. It registers the count and
only the index bits that differ between the entries that can reach its
position. It drives the other index bits as constants, and a position that no
entry reaches as zero. The reach of each position is worked out at
elaboration by small constant functions that follow the compare stages. A
missing key always loses, so the lower output of a compare holds an entry
only when both inputs do. This holds for every ``MACROTILES`` from 32 to 64,
including values that are not a multiple of 8. The specification allows 32
to 64 with no step.

Files: ``rtl/pmm_rank.sv``, the new ``rtl/pmm_rank_register.sv``, its entry in
``design.json`` and in the source list of ``tests/unit/run.sh``, and the
Ranking network section of ``doc/scheduling.rst``. That section had a sentence
giving positions above ``MACROTILES`` a count of zero, which was replaced. It
also gained a paragraph on the nodes that are built and a sentence on what a
key register holds.

Checks
------

Old and new network were run side by side in a Verilator testbench (scratch,
not committed) at every ``MACROTILES`` from 32 to 64. The runs had 200,000
cycles and seeds 1 to 3, with random, tied, sparse and saturated counts,
random eligibility, back-to-back starts and random resets. Count, picks and
``done`` were compared in every cycle, and each result was also checked
against a sort of the keys. There were no differences in about 34,000 results
per size and seed::

    COMPARE PASS after 200004 cycles
    M=32: 34389 results checked, 10983 with four picks
    M=64: 34389 results checked, 14545 with four picks

A copy whose register drops index bit 4 fails at once, so the comparison does
detect errors.

No register holds a constant at any ``MACROTILES``. Generic synthesis
(``synth -flatten``) keeps every flop that the RTL reads to, at all 33 values
(1,424 at 32, 1,872 at 40, 2,132 at 48, 2,704 at 64). The old network read
3,200 at every value, and synthesis kept up to 190 more than the new one at
values that are not a multiple of 4. Toggle coverage of the same run shows
that every bit of every key register both rises and falls, at every value.

Sign-off in the private export
(``signoff run signoff/pmm.toml --only design,bench,coverage,mutants -j 3``)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 688 s

Lines are 99.4% and branches 98.8%. Mutants are 28 of 30 (all) and 18 of 20
(control), with the same four survivors that the verification document
explains. None of them is in the ranking. The four mutants drawn in the
ranking's modules are caught, among them an inverted count bit in
``hold8[2]``. The clock gate's enable stuck at 1 is proved equivalent. The sign-off bench runs only at
``MACROTILES = 32``, because it may not override parameters. The ranking at
64 and 48 is exercised by ``tests/unit/run.sh``, which passed at 64, 48 and 32.

The block was synthesized with ``make synth`` (``THREADS=2``, 600 s, 5.3 GB
peak). The ``rtl`` check ran with that netlist as the final netlist, from a
database written by ``link_design``/``write_db``, with the scratch
configuration of the earlier trace (25 min, 9.0 GB peak)::

    PASS  rtl          7 of 7 items passed, 1494 s
        note: not a full proof: 892 of 51056 compare points rest on 20000 random cycles (err_tiles[0], err_tiles[1], err_tiles[2] and 889 more)

All 481 outputs, 2,078 macro inputs, clocks and resets are proved. Of 16,199
register next states, 15,307 are proved, and the rest showed no difference in
64 random runs. No register is left without a partner. The undecided points
are almost all the earlier ones (``tracker.live`` and ``tracker.pending``, 416
each, then ``regs.errors``, ``update_xbar.in_flight`` and ``err_tiles``), plus
6 ranking index bits. ``tracker.pick[*][5]`` and ``fe_partial_macrotiles`` bits
5, 11, 17 and 23 now pass, and the ``constant_output`` entry covers the port
bits.

Results
-------

The baseline is the synthesis of the third routed pass (commit 6d30ff9),
whose RTL and synthesis script are those just before this change.
The figures of 116,684 and 16,028 in the earlier trace are from a scratch
netlist made before commit 21b694b.

=======================================  ==================  ==================
``rtl`` check, synthesized netlist       array fix (trace)   this change
=======================================  ==================  ==================
Outputs that differ                      4 of 481            0 of 481
Register next states that differ         160 of 17,958       0 of 16,199
RTL registers without a partner          416                 0
=======================================  ==================  ==================

=======================================  ==================  ==================
Synthesis at ``MACROTILES`` 32           6d30ff9      this change
=======================================  ==================  ==================
Cells                                    127,907             128,490
Logic cells                              116,645             117,098
Flip-flops                               16,029              16,029
Cell area (um2)                          15,858.8            15,995.9
``pmm_rank`` by unit, logic cells        16,117              15,189
``pmm_rank`` by unit, flip-flops         1,424               1,424
=======================================  ==================  ==================

The flops are unchanged, because synthesis had already removed the constant
ones. The ranking's logic falls by 928 cells in the unit report (``make
unit-size``), but the flat total rises by 453 cells (0.4%). Units whose RTL
did not change move as much in the same report (record banks +665, tracker
-350). The ranking alone under ``flow/synth.tcl`` gives 15,820 logic cells
before and 15,899 after, at 1,968.5 and 1,968.8 um2. The change is therefore
area-neutral within the spread of the mapping, and no saving is claimed.

Not checked
-----------

- No placement, routing, equiv or ``rtl`` run on a routed netlist of this
  RTL, and no gate simulation or timing. The ranking's paths have the same
  compare depth per stage, but the level-3 stage at 32 now has no compares.
- The check passed on the synthesized netlist only. ``signoff/pending``
  (``pmm:rtl``), the README's open item on ``rtl`` and the figure of 1,424
  gated registers in ``flow/cts.tcl`` were not edited. The last is unchanged.
- ``doc/verification.rst`` (Mutants) still says that a ranking mutant in
  macrotiles 56 to 63 is set aside. This run drew none there. Its counts and
  survivors are otherwise the same.
- At 32, the level-3 registers (``hold7``, ``hold8``, 144 flops) only delay
  the result so that ``done`` keeps its cycle. They were kept because the
  cycle timing was to stay the same.
- At values that are not a multiple of 8, the last group still has compares
  against the zero keys of missing entries. Synthesis folds most of them. The
  flop count there is exact and was checked.
- ``doc/interface.rst`` gives ``MACROTILES`` as 64 in the paragraph on
  macrotile numbers, while the block is built at 32. This was left as it is.
