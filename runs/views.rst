Hand-off views of release 1.0.1, read back at the top
=====================================================

Release 1.0 handed over one timing model per corner, written by
``write_timing_model`` from the final database. Read at a top, those
models gave some ports more slack than the block's own timing (record of
release 1.0's views, commit f45de62 of this file). Release 1.0.1 replaces
them with a late and an early model per corner and mode, fitted to the
block's own port timing, and adds a comparison that fails when any port
reads better at the top than in the block. The layout, the abstract, the
netlist, the parasitics, the GDS and the two constraint files for the top
are those of release 1.0.

Which run the figures come from
-------------------------------

The views, their comparison and the figures below are those of the
release run of 1.0.1 (`Release 1.0.1 <release-1.0.1.rst>`_, commit
cebde1a, 2026-12-26), which built them from release 1.0's final database
in ``make signoff`` (12:32 to 13:38). The first run of the same scripts,
before commit cebde1a was made, in a build folder of its own on the same
database (``make -f flow/views.mk -j 4 views-compare view-models
VIEW_THREADS=3`` with ``VIEW_DB`` naming the database, 10:51 to 11:26),
gave byte for byte the same twelve models, constraint files, port timing
tables, moves and comparison report (``cmp`` on every file). The bad inputs (``make views-compare-bad
views-block-signoff-bad``), the block's timing against release 1.0's
sign-off run (``make views-block-signoff``) and the reading by
``scripts/read_views.tcl`` were run on that first run's views, and the
release run's sign-off run then checked the block's timing against its own
timing (below). The summary of the comparison's report is kept in
``runs/views-compare-1.0.1.txt``.

How the models are built
------------------------

For each corner (SS, FF, TT) and mode (``func``, ``shift``), in OpenROAD
sessions that each hold that corner and mode alone:

1. **Raw model.** ``flow/views_lib.tcl`` writes the model with
   ``write_timing_model`` from the mode's constraints without port
   drivers (``constraints/views.sdc``), as release 1.0's scripts did, and
   adds the block's derates to the setup and hold values. The functional
   raw models equal release 1.0's models apart from the library name.
2. **The block's own port timing.** ``flow/views_ports.tcl`` times the
   final database under the mode's constraints as sign-off reads them
   (port drivers and loads, propagated clocks, on-chip variation,
   recovery, removal and gated-clock checks) and writes each port's worst
   setup and hold slack for each edge of its signal, with the path's clock
   and far pin.
3. **The raw model at the top.** ``flow/views_top.tcl`` builds a top that
   holds the block alone, reads the model, the kit's port driver and the
   mode's constraints for the top (``pmm_func.sdc`` or ``pmm_shift.sdc``,
   written by ``flow/views_sdc.tcl``), and writes the same table.
4. **Fit.** ``flow/views_fit.py`` moves each input's setup and hold value
   and each output's clock-to-output table, edge by edge, by what the top
   read better or worse than the block, plus a margin of 0.1 ps. The late
   model's tables move by the setup difference over the top's late derate
   (1.05), the early model's by the hold difference over the early derate
   (0.95), since the top derates these arcs; the setup and hold values are
   the same in both models. Every timed row was fitted, and the script
   fails on a row that only one side times.
5. **Comparison.** ``flow/views_top.tcl`` reads the fitted models, the
   late one with ``read_liberty -max`` and the early one with ``-min``,
   and ``scripts/compare_views.py`` compares every port, check and edge
   with the block's own timing at each corner and mode. It fails on a row
   that reads more than 1 ps better at the top, on a row or port that one
   side lacks, and on a corner or mode that it can't read.

Every timing session of the views reads the kit's sequential libraries
with the open-gate condition ``(ENA) + (!ENA * SE)`` taken off the CLK to
GCLK arcs of the ICG cells (``flow/views_liberty.py``, into the build
folder). With the condition, OpenSTA passes no rising edge through a clock
gate whose SE is held at 1, so in shift mode the registers behind the
gates went untimed: the first run of these scripts, without this step,
picked ``retire_data[165]`` as the shift-mode budget reference where
sign-off picks ``g_bank[0].bank.s1_link[27]``, and its shift-mode port
timing differed from sign-off's by up to 1.08 ps. With it, both modes
pick the same reference as sign-off and agree with it (below). The
functional raw models and port timing are byte for byte those of the first
run.

What a parent reads
-------------------

.. list-table::
   :header-rows: 1

   * - Analysis at the top
     - Files
   * - Functional mode, corner C, late paths and setup
     - ``pmm_C_func_late.lib`` (``read_liberty -corner C -max``) with
       ``pmm_func.sdc`` and ``::pmm_corner`` set to C
   * - Functional mode, corner C, early paths and hold
     - ``pmm_C_func_early.lib`` (``read_liberty -corner C -min``) with the
       same constraints
   * - Scan shift, corner C
     - ``pmm_C_shift_late.lib`` (``-max``) and ``pmm_C_shift_early.lib``
       (``-min``) with ``pmm_shift.sdc``
   * - Placement and routing
     - ``pmm.lef``
   * - Flat timing, simulation, equivalence
     - ``pmm.v`` with ``pmm_C.spef``

The shift models cover every port in shift mode, the scan ports included,
and the comparison holds there too. A functional model read with the
shift constraints, or the other way round, was not compared.

The comparison
--------------

``views comparison: pass``: 20,700 rows of port, check and edge on 888
ports (every signal port but the two clocks) at three corners and two
modes, tolerance 1.0 ps. Every timed row reads between 0.10 ps and
0.10 ps worse at the top than in the block (the fit's margin), in every
interface, corner and mode. The rows that neither side times are the same
in every case: ``scan_en``, the reset pins' hold (and in shift mode their
setup, since the mode holds them constant), the unread inputs
``reg_wdata[13]`` to ``reg_wdata[31]`` and the constant outputs
``fe_partial_macrotiles[5]``, ``[11]``, ``[17]`` and ``[23]``.

The worst port of each interface in functional mode, setup and hold, at
the top and in the block (ps):

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - SS top / block
     - FF top / block
     - TT top / block
   * - ``tiler_`` inputs
     - hold
     - 61.0 / 61.1 (``tiler_link_data[38]``)
     - 8.7 / 8.8 (``tiler_pop_valid[1]``)
     - 29.1 / 29.2 (``tiler_link_data[38]``)
   * - ``tiler_`` inputs
     - setup
     - 166.0 / 166.1 (``tiler_pop_valid[1]``)
     - 429.4 / 429.5 (``tiler_pop_valid[0]``)
     - 337.2 / 337.3 (``tiler_pop_valid[1]``)
   * - ``tiler_`` outputs
     - hold
     - 142.8 / 142.9 (``tiler_link_ready[0]``)
     - 81.8 / 81.9 (``tiler_page_id[6]``)
     - 104.7 / 104.8 (``tiler_link_ready[0]``)
   * - ``tiler_`` outputs
     - setup
     - 401.6 / 401.7 (``tiler_page_valid[0]``)
     - 547.5 / 547.6 (``tiler_page_valid[0]``)
     - 496.0 / 496.1 (``tiler_page_valid[0]``)
   * - ``raster_`` inputs
     - hold
     - 30.0 / 30.1 (``raster_retire_data[52]``)
     - 5.3 / 5.4 (``raster_retire_data[19]``)
     - 14.4 / 14.5 (``raster_retire_data[19]``)
   * - ``raster_`` inputs
     - setup
     - 246.2 / 246.3 (``raster_retire_data[239]``)
     - 380.4 / 380.5 (``raster_retire_data[250]``)
     - 334.4 / 334.5 (``raster_retire_data[239]``)
   * - ``raster_`` outputs
     - hold
     - 104.8 / 104.9 (``raster_dispatch_data[311]``)
     - 49.9 / 50.0 (``raster_dispatch_data[311]``)
     - 70.7 / 70.8 (``raster_dispatch_data[311]``)
   * - ``raster_`` outputs
     - setup
     - 100.2 / 100.3 (``raster_retire_ready[7]``)
     - 298.9 / 299.0 (``raster_retire_ready[7]``)
     - 230.4 / 230.5 (``raster_retire_ready[7]``)
   * - ``reg_`` inputs
     - hold
     - 35.5 / 35.6 (``reg_addr[3]``)
     - 10.6 / 10.7 (``reg_addr[3]``)
     - 22.5 / 22.6 (``reg_addr[3]``)
   * - ``reg_`` inputs
     - setup
     - 9150.3 / 9150.4 (``reg_req``)
     - 9271.8 / 9271.9 (``reg_req``)
     - 9229.0 / 9229.1 (``reg_req``)
   * - ``reg_`` outputs
     - hold
     - 100.0 / 100.1 (``reg_rdata[22]``)
     - 48.5 / 48.6 (``reg_rdata[22]``)
     - 67.0 / 67.1 (``reg_rdata[22]``)
   * - ``reg_`` outputs
     - setup
     - 9246.6 / 9246.7 (``reg_ack``)
     - 9325.1 / 9325.2 (``reg_ack``)
     - 9296.7 / 9296.8 (``reg_ack``)
   * - ``fe_`` outputs
     - hold
     - 98.9 / 99.0 (``fe_partial_macrotiles[9]``)
     - 47.7 / 47.8 (``fe_partial_macrotiles[9]``)
     - 66.8 / 66.9 (``fe_partial_macrotiles[9]``)
   * - ``fe_`` outputs
     - setup
     - 312.0 / 312.1 (``fe_overflow_valid``)
     - 478.8 / 478.9 (``fe_overflow_valid``)
     - 418.2 / 418.3 (``fe_overflow_valid``)
   * - ``scan_`` inputs
     - hold
     - 22.4 / 22.5 (``scan_in[11]``)
     - 11.0 / 11.1 (``scan_in[11]``)
     - 16.6 / 16.7 (``scan_in[11]``)
   * - ``scan_`` inputs
     - setup
     - 691.9 / 692.0 (``scan_in[1]``)
     - 773.2 / 773.3 (``scan_in[1]``)
     - 741.7 / 741.8 (``scan_in[1]``)
   * - ``scan_`` outputs
     - hold
     - 148.3 / 148.4 (``scan_out[14]``)
     - 72.7 / 72.8 (``scan_out[14]``)
     - 100.5 / 100.6 (``scan_out[14]``)
   * - ``scan_`` outputs
     - setup
     - 554.3 / 554.4 (``scan_out[3]``)
     - 709.3 / 709.4 (``scan_out[3]``)
     - 651.6 / 651.7 (``scan_out[3]``)
   * - Reset pins
     - setup
     - 1177.3 / 1177.4 (``rst_n``)
     - 1216.3 / 1216.4 (``rst_n``)
     - 1202.8 / 1202.9 (``rst_n``)

The whole table, for both modes, is the summary at the head of the
comparison's report (``build/pmm/views-check/compare.txt``), kept in
``runs/views-compare-1.0.1.txt``.

What the fit removed
--------------------

The raw models, read at the top the same way, gave these differences from
the block's own timing in functional mode (top less block, ps; positive
reads better at the top). They are the comparison's own report on the raw
models, one of its bad inputs below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - SS
     - FF
     - TT
   * - ``tiler_`` inputs
     - hold
     - -12.48 to -8.91
     - -5.67 to -4.76
     - -7.16 to -5.33
   * - ``tiler_`` inputs
     - setup
     - +17.10 to +21.22
     - +8.36 to +9.39
     - +11.96 to +14.00
   * - ``tiler_`` outputs
     - hold
     - -3.77 to +16.50
     - -7.27 to +3.52
     - -5.72 to +8.82
   * - ``tiler_`` outputs
     - setup
     - -58.57 to -55.56
     - -37.32 to -36.34
     - -44.11 to -42.42
   * - ``raster_`` inputs
     - hold
     - -16.53 to -8.93
     - -6.90 to -4.76
     - -9.20 to -5.34
   * - ``raster_`` inputs
     - setup
     - +17.11 to +25.15
     - +8.20 to +10.50
     - +11.96 to +15.91
   * - ``raster_`` outputs
     - hold
     - +12.26 to +34.72
     - +0.16 to +10.71
     - +4.97 to +19.57
   * - ``raster_`` outputs
     - setup
     - -80.87 to -71.59
     - -47.48 to -44.84
     - -58.73 to -53.81
   * - ``reg_`` inputs
     - hold
     - -10.83 to -8.98
     - -5.27 to -4.58
     - -7.10 to -6.03
   * - ``reg_`` inputs
     - setup
     - +14.57 to +16.30
     - +6.65 to +7.27
     - +9.26 to +10.23
   * - ``reg_`` outputs
     - hold
     - +21.54 to +26.28
     - +9.31 to +11.12
     - +13.99 to +16.82
   * - ``reg_`` outputs
     - setup
     - -35.02 to -32.90
     - -18.64 to -18.15
     - -23.81 to -22.76
   * - ``fe_`` outputs
     - hold
     - +0.55 to +10.33
     - -5.73 to -0.58
     - -3.12 to +3.16
   * - ``fe_`` outputs
     - setup
     - -65.40 to -63.47
     - -40.72 to -40.33
     - -48.74 to -47.92
   * - ``scan_`` inputs
     - hold
     - -15.96 to -9.26
     - -6.52 to -4.86
     - -8.70 to -5.54
   * - ``scan_`` inputs
     - setup
     - +16.49 to +24.48
     - +7.32 to +10.06
     - +10.34 to +15.38
   * - ``scan_`` outputs
     - hold
     - +0.15 to +26.98
     - -5.86 to +13.32
     - -3.19 to +18.46
   * - ``scan_`` outputs
     - setup
     - -65.56 to -33.76
     - -40.82 to -18.70
     - -48.97 to -23.58
   * - Reset pins
     - setup
     - +51.64 to +266.85
     - +37.09 to +197.32
     - +41.90 to +220.23

Their causes, as far as the paths show them:

- **Input setup better, input hold worse.** The constraints for the top
  launch each input budget from a virtual clock whose latency is the
  reference register's arrival measured without the clock port's driver
  (229.4 and 267.8 ps at SS), while the block launches it from the same
  register behind the ``BUFx4_ASAP7_75t_R`` driver (284.8 ps late at SS on
  ``raster_retire_data[52]``'s path). The models' setup and hold values
  are scalars taken with an ideal input slew.
- **Resets.** The reset bound ignores clock latency, but the raw model
  folds the clock's arrival at each synchronizer into the setup value,
  which ``-ignore_clock_latency`` can't take out at the top: ``rst_n`` read
  266.9 ps better at SS, ``cfg_rst_n`` 51.6 ps.
- **Output setup worse.** The block captures an output's setup check at
  the reference register's late arrival with the port driver: on
  ``fe_overflow_valid`` at SS, ``g_bank[0].bank.s1_link[27]`` at
  284.8 ps after the edge, slack 312.1 ps. The top captures it at the
  virtual clock's early latency, 229.4 ps. The 55.4 ps between them, and
  the clock port driver's delay into the model's clock pin against the
  block's, make up the 63.5 to 65.4 ps that every ``fe_`` output read
  worse at SS; ``fe_overflow_valid``'s path (launch at 283.8 ps, data at
  632.7 ps) has nothing of its own in it. The other ``clk`` outputs read
  worse by the same mechanism, and the ``raster_`` outputs more, with
  their model pins' capacitance on top of the 20 fF budget.
- **Output hold better.** A raw model has one clock-to-output table per
  output edge, taken from the latest path; the top's early path is that
  table with the early derate, not the block's earliest path. The
  ``raster_`` and ``reg_`` outputs read up to 34.7 and 26.3 ps better at
  SS, more than the 8 ps hold uncertainty.

After the fit no port reads worse at the top than the margin, so no
pessimism above 20 ps is left to trace.

Checks on bad inputs
--------------------

``make views-compare-bad views-block-signoff-bad`` failed on each bad
input, on the figure that the input spoils, on the first run's views and
again on the release run's:

- the raw models at every corner and mode (as release 1.0's scripts wrote
  the models): 9,701 failures, among them ``FAIL ss_func reg_rdata[22]
  hold (rise): 126.0 ps at the top, 100.1 ps in the block, +25.9 ps
  better``;
- the fitted SS functional early model with the clock-to-output of
  ``reg_rdata[22]`` made 5 ps slower on both edges
  (``tests/cases/model_defects.py``): 2 failures, on that port's hold;
- both fitted SS functional models with the hold values of
  ``raster_retire_data[19]`` made 5 ps lower: 2 failures, on that port's
  hold;
- a comparison with the top's reading missing: ``ss_func: could not be
  read``;
- the block's timing with ``reg_ack``'s setup rows moved by 1 ps, against
  sign-off: ``FAIL ss_func reg_ack setup``.

``python3 -m unittest discover -s tests/views`` (in CI) runs the fit, the
comparison and the library step on small cases in ``tests/cases/views/``,
passing and bad.

The block's timing against sign-off's
-------------------------------------

``make views-block-signoff`` against release 1.0's sign-off run, and
again in the release run of 1.0.1 against its own sign-off run, with the
same lines in both: every
output's setup and hold slack equals sign-off's in all six corners and
modes (986 each), and so does each input's worst path where sign-off lists
a path from that port to the same endpoint (596 to 616 ports by case),
largest difference 0.006 ps (FF, shift); every path that sign-off lists
from an input is no worse than the port's worst here. Sign-off lists each
endpoint's worst paths, so an input whose paths are nowhere the worst at
their endpoint is not listed there, and its figure rests on the project's
session alone.

Ports, pins and clocks
----------------------

``scripts/read_views.tcl`` (exit status 0) read the netlist, the abstract
and the twelve models: 890 ports each, 0 missing, 0 extra, 0 with another
direction, and ``VDD`` and ``VSS`` as supply pins in every model and in
the abstract. Every signal pin lies on the edge, layer and span that the
floorplan gives it (0 off their place): 113 on the west edge and 33 on the
east edge on M4, 88 on the north edge and 656 on the south edge on M5. The
supply pins are 49 ``VSS`` and 48 ``VDD`` stripes on M9, 2.0 um wide at a
pitch of 6.0 um per rail. M1 to M8 and the four threshold-voltage layers
are obstructed over the whole outline.

The clock figures are those of release 1.0's models, in both modes (ps;
tree without derates, budget reference early and late with derates and
without the port driver, and sign-off's reference arrival):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree
     - ``clk`` reference
     - sign-off
     - ``cfg_clk`` tree
     - ``cfg_clk`` reference
     - sign-off
   * - SS
     - 226.4 to 299.1
     - 229.4, 267.8
     - 263.7
     - 43.1 to 51.7
     - 42.5, 51.5
     - 61.0
   * - FF
     - 156.6 to 227.3
     - 165.0, 192.3
     - 185.8
     - 31.1 to 37.8
     - 31.3, 37.5
     - 40.3
   * - TT
     - 180.7 to 250.6
     - 187.1, 217.1
     - 211.8
     - 35.1 to 42.2
     - 35.1, 41.8
     - 47.0

Every tree is within the 350 ps limit. ``pmm_func.sdc`` and
``pmm_shift.sdc`` are byte for byte release 1.0's.

What was not checked
--------------------

- The bound was compared at the budgets' drivers and loads only. The
  setup and hold values stay scalars, and the tables keep the latest
  path's slope against load, so a weaker port driver, a slower clock at
  the block's pins or another load was not compared.
- The fit counts on the 5% early and late derates of the constraints for
  the top on the block's instance.
- No top was built beyond the block alone with its ports brought out, and
  flat timing of the netlist at a top was not run.
- The pin shapes in the abstract were not compared with the GDS, and the
  GDS was not run through DRC or LVS at a top.
- The macros' views are typical only, so every arc through a macro, and
  the macros' clock arrivals, are estimates.
