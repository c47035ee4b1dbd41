RTL check trace on the tracker
==============================

The ``rtl`` check of the second routed pass (commit 3fc9497) fails with 4 of
481 outputs, 2,358 of 15,125 register next states and 151 macro inputs
different and 3,656 RTL registers unpaired. Every unpaired group is an array
or lies behind one. Two causes were found. The first is fixed in
``flow/synth.tcl`` (commit b53d0b5). The second needs an RTL change, given below.

Cause 1: arrays widened and renamed by synthesis
------------------------------------------------

``synth`` infers every unpacked register array as a memory. Its
``memory -nomap`` step widens the memory (``opt_mem_widen``), and
``memory_map`` then names each flop by the merged word. The check reads the
RTL with ``memory_collect; memory_map`` only, so its registers keep one name
per element. The synthesis log of the release shows it for all the traced
arrays::

    Widening base width of memory tracker.table_sub in module pmm by factor 16.
    Widening base width of memory tracker.pending in module pmm by factor 16.
    Widening base width of memory tracker.live in module pmm by factor 16.
    Widening base width of memory g_bank[0].bank.effect_entry in module pmm by factor 4.
    Widening base width of memory stack0.cache in module pmm by factor 8.
    Mapping memory \tracker.table_sub in module \unit_tracker:
      created 2 $dff cells and 0 static cells of width 256.

So ``tracker.table_sub[31][14]`` in the RTL faces ``tracker.table_sub[1][254]``
in the netlist, and the few names that coincide (``table_sub[0][0]`` to
``[0][15]``) pair different bits. The merge accumulators
(``tracker.merge.accumulate[*].entry[*].sum``) keep their names but read the
mispaired arrays, and they pair once the arrays do.

The fix maps every array to flops before ``synth``, the same way the check
reads the RTL::

    yosys proc
    memory_collect
    memory_map

Cause 2: constant, reset-free ranking registers
-----------------------------------------------

``pmm_rank`` registers whole keys in ``r1``, ``r2`` and ``r3`` of each group
and in the merge stages, with no reset. The index bits that every key reaching
a position shares are constant. At ``MACROTILES = 32`` the upper four groups
always lose to the lower four, so synthesis also proves the picks' bit 5
constant. Synthesis replaces these flops by their constant (their start value
is undefined). The check's own reading of the RTL does not find the same
constants, keeps the registers and treats them as free state, so bit 5 of each
pick (``fe_partial_macrotiles`` bits 5, 11, 17 and 23) and everything that
reads the picks differ.

On the scratch unit with the array fix, all 416 RTL registers without a
partner are such flops. None of the 416 names is in that netlist, and all 416
reappear when synthesis runs every ``opt`` with ``-keepdc``. The check itself
notes::

    note: every difference comes through those registers: rebuild if the RTL
    changed; if synthesis moved or recoded them, keep their names or list them
    in [[retimed]] (signoff help logic)

Keeping these flops in synthesis (``opt -keepdc`` throughout) costs 38% more
logic cells on the unit, so it was rejected. A small case with one constant,
reset-free register bit (with and without a clock gate) passes the check,
so this is not shown to be a fault of the check.

RTL change: in ``pmm_rank``, build the groups and merge
stages only for the ``MACROTILES`` entries that exist, and register only the
count and the index bits that vary at each position, adding the constant index
bits back where the key is compared. Those registers serve no function now,
and removing them also removes the dead upper half of the network at 32
macrotiles.

Smallest case
-------------

The unit is ``pmm_tracker`` at ``MACROTILES = 32`` under a one-level wrapper
(instance ``tracker``, so the names are the block's), with its own
design.json and sign-off configuration. Synthesis uses ``flow/synth.tcl``
unchanged apart from the fix. The final netlist is a database written by
``link_design`` and ``write_db`` from the synthesized netlist. All of it is
in a scratch folder outside the repository, and none of it is committed.

Small cases of one array (written by index, shifted, or updated by a loop)
did not widen in synthesis, so they do not show cause 1.

Results
-------

=================================  ==========  ==========  =========
Tracker unit, ``rtl`` check        before      array fix   keepdc
=================================  ==========  ==========  =========
Outputs that differ                26 of 117   4 of 117    not run
Register next states that differ   1,427       161         not run
RTL registers without a partner    2,726       416         (0 left)
Synthesized cells                  51,261      51,725      71,120
Logic cells                        47,787      48,333      66,390
Flip-flops                         5,256       5,252       7,042
Synthesis time, peak memory        147 s, 0.4 GB  372 s, 4.6 GB  not noted
=================================  ==========  ==========  =========

The 416 tracker registers left are in ``tracker.rank`` (``group[*].r1``, 160;
``r2`` and ``r3``, 80 each; merge and maximum stages, 88; ``r8``, 4),
``tracker.pick`` (4) and ``fe_partial_macrotiles`` (4). The 161 differing
registers are ranking stages, ``tracker.dispatched`` and ``job_macrotile``,
all behind them.

The whole block was checked the same way, with the fixed synthesized
netlist standing as the final netlist (scratch configuration with the
project's macros and ``[[inserted]]`` entry, and a database that
``link_design`` wrote from that netlist). The release figures are from the
routed netlist, which ``equiv`` proves equal to the release's synthesized
one.

======================================  ====================  ====================
Whole block, ``rtl`` check              release (3fc9497)     array fix, synthesized
======================================  ====================  ====================
Outputs that differ                     4 of 481              4 of 481
Register next states that differ        2,358 of 15,125       160 of 17,958
Macro inputs that differ                151                   0
RTL registers without a partner         3,656                 416
Check time                              about 47 min          1,557 s
======================================  ====================  ====================

The 416 left are the same ranking registers as on the unit, and the check
notes again that every difference comes through them::

    fail outputs: 4 of 481 outputs differ from the RTL: fe_partial_macrotiles[5],
    fe_partial_macrotiles[11], fe_partial_macrotiles[17], fe_partial_macrotiles[23]
    note: 416 registers of the RTL have no partner: fe_partial_macrotiles[17], ...

For the whole block (``MACROTILES = 32``) the array fix gives 127,965 cells
(116,684 logic cells, 16,028 flops) against 129,992 (117,959 and 16,032) in
the release. Synthesis takes 649 s with a 5.1 GB peak, against 351 s and
1.0 GB.

Not checked
-----------

- The fix was checked on the synthesized netlist only. The placed and routed
  netlist of a new build still needs its own ``equiv`` and ``rtl`` runs.
- One record bank (``pmm_record_bank``, bank 0) passes the check as a unit
  both before and after the fix (6,665 and 7,113 cells), although
  ``effect_entry`` is widened before. So the check can pair a widened array
  in a small unit, and the bank's 528 unpaired bits in the whole block were
  not reproduced on their own. The fixed whole-block netlist names them by
  element (8 entries of 22 bits in each bank). The free stacks, retire port
  and dispatcher were not run as units.
- The 151 macro inputs that differed (free-stack ``wd_in`` bits) were not
  traced on their own. They come from the stack caches, an array of cause 1,
  and all macro inputs match with the fix.
- The proposed RTL change was not written or run.
- ``memory -nomap -nowiden -nordff`` in place of ``memory_collect`` gives the
  same check result on the tracker unit (4 outputs, 161 registers, 416
  unpaired) with 51,836 cells, in 342 s at a 1.0 GB peak against 372 s and
  4.6 GB. It was not run on the whole block, so the committed form keeps
  ``memory_collect``.
- Keeping only the ranking flops (a ``keep`` attribute on them before
  ``synth``) was tried once, but the selection matched nothing, so its cost
  is unknown.
