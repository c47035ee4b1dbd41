Hand-off views of the fifth pass with the ECO stage, read back at the top
=========================================================================

The hand-off views were built by ``make views`` at commit a8ae531 from the
final database of the fifth pass with the ECO stage. That database is the
fifth pass's routed database (flow of commit 029a59b, RTL of commit
8be1e9e, recorded in `Fifth pass <route-fifth.rst>`_) taken through the
ECO stage of commit a8ae531 (`ECO stage on the fifth pass
<eco-fifth.rst>`_). The views were built as part of the ``make signoff``
run on that database. They were then read back once in a fresh OpenROAD
session as a top would read them (``scripts/read_views.tcl`` of commit
a8ae531): the abstract and the three models into the timer, a top that
holds the block alone, and the functional constraints for the top at each
corner. The reading was compared with the timing of the same sign-off run.
Every figure below is from that one reading, from the views themselves or
from that run's files. The views of the fourth routed pass were read the
same way, and where a figure changed from that reading the change is
given. The database was signed off after this reading (SIGNOFF PASS at
commit ea71b58, on the same database and with the same figures as the run
at a8ae531), and the views carry its figures as they are. The release
run of commit ea71b58 (`Release 1.0 <release-1.0.rst>`_), from an empty
build folder, built views whose abstract, netlist, three models and two
constraint files are byte for byte these (SHA-256), and whose SPEF files
and GDS differ from them only in their dates; the reading was not
repeated on them.

You can redo the reading from the project's root once the views and the
sign-off run's timing exist, with both named by their folders::

    VIEWS_DIR=build/pmm/views SIGNOFF_TIMING=build/signoff/pmm/timing/func \
        openroad -no_init -no_splash -exit scripts/read_views.tcl

``READ_DIR`` names the folder for the top's wrapper (``build/pmm/reading``
if unset). The script sets no thread count. This reading wrote its wrapper
outside the build folder, took 14 s with a peak of about 120 MB and ended
with exit status 0.

How the views are built
-----------------------

The first views, built for the second pass, could not be read by a top.
Their constraints referenced register pins inside the block and held the
functional mode alone, without reasons. Their models left the derates out
of every setup and hold value and gave the supplies as signal inputs, and
their abstract obstructed M9 over the supply pins. The view scripts were
changed then, and the views of this database come from those scripts.

The constraints for the top are written per mode (``pmm_func.sdc`` and
``pmm_shift.sdc``) from the committed constraints, reasons included. Each
budget counts from a virtual copy of its clock (``clk_registers`` and
``cfg_clk_registers``) whose latency is the early and late arrival at the
register nearest the block's mean. Those arrivals are taken at each corner
in the model's own session, with the block's derates and without a port
driver, and the variable ``pmm_corner`` picks the corner. The two files
differ from the fourth pass's only in those arrivals.

``write_timing_model`` writes every arc without derates, and a derate at
the top reaches a model's clock-to-output arcs but never its setup and hold
values. Each setup and hold value is therefore moved by what the derates
take from the latest or earliest arrival that its port's paths allow,
measured without common-path credit. The model logs of this build give
these moves, with no value left without a path:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup values (742)
     - Hold values (738)
     - Fourth pass, setup and hold
   * - SS
     - +1.5 to +37.3 ps
     - +4.9 to +25.8 ps
     - up to +39.0 ps, up to +25.7 ps
   * - FF
     - +0.8 to +22.7 ps
     - +3.2 to +17.6 ps
     - up to +22.9 ps, up to +18.2 ps
   * - TT
     - +1.1 to +27.7 ps
     - +3.8 to +20.7 ps
     - up to +28.5 ps, up to +20.3 ps

The other views are these:

.. list-table::
   :header-rows: 1

   * - View
     - Contents, as read in this reading
   * - Models (``pmm_ss.lib``, ``pmm_ff.lib``, ``pmm_tt.lib``)
     - ``VDD`` and ``VSS`` as ``pg_pin`` with a ``voltage_map`` of 0.63,
       0.77 and 0.70 V, and the outline's 63,327.064 um2 as the area
   * - Abstract (``pmm.lef``)
     - ``SIZE 296.892 BY 213.3``, M9 free apart from the supply pins, M1 to
       M8 and the four threshold-voltage layers obstructed over the whole
       outline, since the block's M8 mesh lies under the pins. The file is
       byte for byte the fourth pass's abstract.
   * - Netlist (``pmm.v``)
     - written from the final database without the cells that have no
       signal pin (16.5 MB, 16,021 scan flops), byte for byte equal to
       sign-off's ``final.v``
   * - Parasitics (``pmm_ss.spef``, ``pmm_ff.spef``, ``pmm_tt.spef``)
     - one extraction with the kit's single set of RC rules (141,054 routed
       signal nets), copied for FF and TT, each equal to sign-off's file
       for its corner apart from the date line
   * - GDS (``pmm.gds``)
     - the final stage's GDS, byte for byte

Under ideal clocks the timer takes the block's tree out of the models'
arcs, so a top must propagate its clocks through the block's pins. The
reading does that by setting ``clock_tree_built`` before it reads the
constraints.

What was compared
-----------------

Ports and directions agree everywhere::

    LEF           890 ports, 0 missing, 0 extra, 0 with another direction
    Liberty ss    890 ports, 0 missing, 0 extra, 0 with another direction
    Liberty ff    890 ports, 0 missing, 0 extra, 0 with another direction
    Liberty tt    890 ports, 0 missing, 0 extra, 0 with another direction
    Supply pins: LEF VSS GROUND VDD POWER
    Supply pins: Liberty ss VSS ground VDD power
    Supply pins: Liberty ff VSS ground VDD power
    Supply pins: Liberty tt VSS ground VDD power

Every signal pin lies on the edge, layer and span that the pin script and
the specification's floorplan give it (0 pins off their place), on an
outline of 296.892 x 213.3 um. The west edge holds 113 pins and the east
edge 33, both on M4, and the north edge holds 88 and the south edge 656, both
on M5. The pins are where the fourth pass had them.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and layer
     - Span from the floorplan (um)
     - Pins found (um)
   * - ``cfg_clk``, ``cfg_rst_n``, ``reg_``
     - west, M4
     - 32.0 to 102.4
     - 32.412 to 101.964
   * - ``fe_``
     - west, M4
     - 106.7 to 181.3
     - 107.868 to 180.108
   * - ``tiler_`` engine 0
     - north, M5
     - 118.4 to 147.4
     - 118.764 to 147.132
   * - ``clk``, ``rst_n``
     - north, M5
     - 147.9 to 148.9
     - 148.188 to 148.716
   * - ``tiler_`` engine 1
     - north, M5
     - 149.4 to 178.4
     - 149.772 to 178.092
   * - ``raster_`` core k
     - south, M5
     - 37.1k to 37.1(k+1)
     - each core within its span, 1.212 to 295.692 in all
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - east, M4
     - 64.0 to 149.3
     - 65.292 to 147.996

The supply pins are 49 ``VSS`` stripes from x = 3.0 to 291.0 um and 48
``VDD`` stripes from x = 6.0 to 288.0 um, all on M9, 2.0 um wide at a
pitch of 6.0 um per rail and running from y = 2.151 to 211.149 um.

Clock latency
~~~~~~~~~~~~~

The tree figures are the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` of a rising edge, without derates. The budget
reference is the early and late arrival, with derates, of the register
nearest the mean, and its midpoint. Sign-off's figure is the arrival at its
own reference register. The clock report is the block's own report on the
final database (flops, without derates), which was made at SS and FF only.
All figures are in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree in the model
     - ``clk`` reference (midpoint)
     - ``clk`` at sign-off
     - ``clk`` clock report
     - ``cfg_clk`` tree in the model
     - ``cfg_clk`` reference (midpoint)
     - ``cfg_clk`` at sign-off
     - ``cfg_clk`` clock report
   * - SS
     - 226.4 to 299.1
     - 229.4, 267.8 (248.6)
     - 263.7
     - 239.9 to 315.6
     - 43.1 to 51.7
     - 42.5, 51.5 (47.0)
     - 61.0
     - 56.2 to 66.3
   * - FF
     - 156.6 to 227.3
     - 165.0, 192.3 (178.7)
     - 185.8
     - 163.1 to 235.0
     - 31.1 to 37.8
     - 31.3, 37.5 (34.4)
     - 40.3
     - 36.9 to 44.0
   * - TT
     - 180.7 to 250.6
     - 187.1, 217.1 (202.1)
     - 211.8
     - not made
     - 35.1 to 42.2
     - 35.1, 41.8 (38.5)
     - 47.0
     - not made

Every tree is within the 350 ps limit. The ``clk`` tree's latest sink
reads 10.6 ps earlier than in the fourth pass's models at SS and FF
(309.7 and 237.9 ps then) and 10.5 ps earlier at TT (261.1 ps then), and
its earliest 2.0, 6.7 and 4.5 ps earlier. The reference midpoints moved
less, by 1.6 to 2.1 ps. The ``cfg_clk`` figures moved by 1.0 ps or less.

The models read 13.5 ps (earliest) and 16.5 ps (latest) below the clock
report at SS, and 6.5 and 7.7 ps below it at FF, against 13.6, 16.6, 6.6
and 7.7 ps in the fourth pass. ``cfg_clk`` reads 13.1 and 14.6 ps below at
SS (12.9 and 14.4 ps before). The two sessions differ in the clock port's
driver. The clock report reads the functional constraints with their
``BUFx4_ASAP7_75t_R`` port driver, as sign-off does, while the models'
session leaves the driver out. The tree figures are scalars, so the slew
that a top's own driver gives the clock pin does not reach them. The same
gap shows at the register that the SS model takes as its reference
(``g_bank[7].bank.buffer_data[0][61]``), which sign-off reports at
263.7 ps, 15.1 ps above the model's midpoint, as in the fourth pass. The
earliest and latest ``clk`` registers of the models' sessions are those
of sign-off at FF and TT
(``tracker.rank.group[3].hold1[7].register.present.count[14]`` and
``stack0.cache[13][10]``). At SS the earliest agrees
(``stack1.staged_page[2][0]``), and sign-off's latest is
``stack0.cache[15][7]`` where the model's session has
``stack0.cache[13][10]``.

Arrivals at sample outputs in the top, late paths, fall from SS to FF with
TT between, so no model carries another corner's arcs. The ``clk``
outputs arrive 0.5 to 3.7 ps earlier than in the fourth pass's reading,
and ``reg_ack`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Output
     - SS (ps)
     - FF (ps)
     - TT (ps)
   * - ``tiler_page_id[0]``
     - 499.2
     - 318.6
     - 381.6
   * - ``raster_dispatch_valid[0]``
     - 511.5
     - 317.8
     - 386.0
   * - ``reg_ack``
     - 240.7
     - 134.4
     - 172.1
   * - ``fe_partial_valid``
     - 519.5
     - 324.3
     - 393.0

Port slack
~~~~~~~~~~

Each row compares the top's slack at the port that is worst at sign-off
(``timing/func/CORNER/sta.tsv`` of the sign-off run, which lists each
endpoint's worst path) with sign-off's figure for it. Slacks are in ps,
setup first and hold second. Where sign-off's worst port differs between
corners, the row names each.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports, setup and hold
     - SS sign-off
     - SS top
     - FF sign-off
     - FF top
     - TT sign-off
     - TT top
   * - ``tiler_`` inputs
     - ``tiler_pop_valid[1]`` (``[0]`` at FF), ``tiler_link_data[38]``
       (``tiler_pop_valid[1]`` at FF)
     - 166.1, 61.1
     - 183.2, 50.4
     - 429.5, 8.8
     - 437.9, 3.8
     - 337.3, 29.2
     - 349.3, 22.9
   * - ``tiler_`` outputs
     - ``tiler_page_valid[0]``, ``tiler_link_ready[0]``
       (``tiler_page_id[6]`` at FF)
     - 401.7, 142.9
     - 345.1, 143.5
     - 547.6, 81.9
     - 511.3, 75.4
     - 496.1, 104.8
     - 453.2, 102.7
   * - ``raster_`` inputs
     - ``raster_retire_data[239]`` (``[250]`` at FF),
       ``raster_retire_data[52]`` (``[19]`` at FF and TT)
     - 246.3, 30.1
     - 265.6, 19.2
     - 380.5, 5.4
     - 389.0, 0.1
     - 334.5, 14.5
     - 347.5, 7.2
   * - ``raster_`` outputs
     - ``raster_retire_ready[7]``, ``raster_dispatch_data[311]``
     - 100.3, 104.9
     - 22.9, 119.9
     - 299.0, 50.0
     - 253.7, 51.7
     - 230.5, 70.8
     - 174.1, 77.4
   * - ``reg_`` inputs
     - ``reg_req``, ``reg_addr[3]``
     - 9,150.4, 35.6
     - 9,166.3, 24.9
     - 9,271.9, 10.7
     - 9,279.1, 5.5
     - 9,229.1, 22.6
     - 9,239.3, 15.5
   * - ``reg_`` outputs
     - ``reg_ack``, ``reg_rdata[22]``
     - 9,246.7, 100.1
     - 9,211.8, 123.6
     - 9,325.2, 48.6
     - 9,306.9, 59.4
     - 9,296.8, 67.1
     - 9,273.0, 83.2
   * - ``fe_`` outputs
     - ``fe_overflow_valid``, ``fe_partial_macrotiles[9]``
     - 312.1, 99.0
     - 248.3, 101.9
     - 478.9, 47.8
     - 438.4, 43.4
     - 418.3, 66.9
     - 370.2, 65.4
   * - ``scan_`` inputs
     - ``scan_in[1]``, ``scan_in[11]``
     - 692.0, 22.5
     - 710.7, 10.0
     - 773.3, 11.1
     - 782.2, 5.5
     - 741.8, 16.7
     - 754.6, 9.6
   * - ``scan_`` outputs
     - ``scan_out[3]``, ``scan_out[14]``
     - 554.4, 148.4
     - 491.6, 153.0
     - 709.4, 72.8
     - 669.2, 68.4
     - 651.7, 100.6
     - 604.2, 99.7
   * - Resets, bound of 1.25 ns
     - ``rst_n``
     - 1,177.4
     - 1,444.3
     - 1,216.4
     - 1,413.7
     - 1,202.9
     - 1,423.0

TT lies between SS and FF in every row, and no port reads a negative slack
in the top at any corner. The differences have these causes, as far as the
files show them:

- Input setup reads 15.9 to 19.3 ps better in the top at SS (7.2 to 8.9 ps
  at FF, 10.2 to 13.1 ps at TT), and input hold reads 10.7 to 12.5 ps
  worse (4.9 to 5.6 ps at FF, 6.3 to 7.3 ps at TT). In the fourth pass's
  reading these were 15.8 to 20.8 ps and 9.5 to 11.8 ps at SS. They follow
  the size of the clock port driver's gap above. The budget's virtual
  clock launches at arrivals measured without the driver, while sign-off
  launches from its reference register behind the driver. The setup and
  hold values are also scalars, which take no account of the input
  driver's slew, and the hold values carry the derates without
  common-path credit.
- The false hold violation on ``scan_in[13]`` no longer shows. In the
  fourth pass's views the top read that port's hold into the scan input of
  ``stack1.init_done`` as -1.3, -3.4 and -0.6 ps at SS, FF and TT, where
  sign-off gave +9.0, +2.8 and +5.9 ps. The ECO stage's hold repair in
  shift mode put a hold buffer (``hold10183``, an
  ``HB4xp67_ASAP7_75t_L``) between ``scan_in[13]`` and its input buffer,
  and sign-off now gives that path +84.6, +40.1 and +57.1 ps. The cause,
  the input hold error of the models, stays. The lowest hold slack that
  the top reads is 0.1 ps on ``raster_retire_data[19]`` at FF, where
  sign-off gives 5.4 ps. Time such a path flat before you add delay at
  the top.
- Output setup reads worse in the top, by 56.6 to 77.5 ps on the ``clk``
  outputs and 35.0 ps on the ``reg_`` outputs at SS (36.3 to 45.3 and
  18.4 ps at FF, 42.9 to 56.4 and 23.8 ps at TT), against 57.5 to 78.5 and
  34.8 ps at SS in the fourth pass's reading. The virtual clock captures a
  setup check at the reference register's early arrival without the port
  driver (229.4 ps at SS), where sign-off's own reference arrival is
  263.7 ps. The models' output pins also add their own capacitance to the
  budgeted load, 8.1 fF on ``raster_retire_ready[7]`` beside 20 fF and
  8.0 fF on ``tiler_page_valid[0]`` beside 5 fF (7.4 and 7.5 fF in the
  fourth pass). ``fe_overflow_valid`` has a pin of 0.3 fF and still reads
  63.8 ps worse at SS, so the rest of the difference was not traced in this
  reading.
- Output hold reads from 0.6 to 23.6 ps better in the top at SS, and from
  6.5 ps worse (``tiler_page_id[6]``) to 10.8 ps better at FF, where the
  fourth pass's reading gave 3.9 ps worse to 11.0 ps better. A model keeps
  one clock-to-output table per output edge (one ``cell_rise`` and one
  ``cell_fall`` on ``reg_rdata[22]``), so the top's early path is that table
  with the early derate rather than the block's earliest path. The model is
  optimistic on hold by more than the top's 8 ps uncertainty on the ``reg_``
  outputs (23.6 ps at SS, 10.8 ps at FF, 16.1 ps at TT) and on the
  ``raster_`` outputs at SS (14.9 ps). The ``reg_`` figure at SS is the
  fourth pass's, and the ``raster_`` figure at SS grew by 0.8 ps. Every
  other hold difference at FF is within 8 ps.
- The reset pins' bound ignores clock latency, but the model folds the
  clock's arrival at the synchronizer into a setup value against the
  clock, and ``-ignore_clock_latency`` cannot take it out at the top. The
  SS model gives ``rst_n`` a setup value of -216.3 ps rising and -195.7 ps
  falling, while sign-off reports ``core_reset.stage1`` clocked at
  286.0 ps. So the top reads ``rst_n`` 266.9 ps better at SS (197.3 ps at
  FF, 220.1 ps at TT, against 270.6, 200.2 and 223.1 ps in the fourth
  pass), and ``cfg_rst_n`` 52.0 ps better (1,247.6 against 1,195.6 ps).
  Both keep over 1.17 ns of slack at sign-off.

The models' sessions report 267 drivers without parasitics at each corner
(``Found 267 unannotated drivers``), as in the fourth pass. The ECO stage
found the same count before its repair. They were not traced in this
reading; a later session on the same database and SS parasitics
(``report_parasitic_annotation -report_unannotated``) found that each of
them drives nothing: 128 unused read-data bits of the 256x128 macros, 120
dummy clock loads and the 19 unread inputs ``reg_wdata[13]`` to
``reg_wdata[31]``.

Changes from the fourth pass's reading
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Fifth pass with the ECO stage
   * - Exit status, time of the reading
     - 0, 16 s
     - 0, 14 s
   * - ``clk`` tree in the SS model
     - 228.4 to 309.7 ps
     - 226.4 to 299.1 ps
   * - ``clk`` reference midpoint at SS, sign-off's reference arrival
     - 250.2 ps, 265.3 ps
     - 248.6 ps, 263.7 ps
   * - Worst hold in the top (port, corner)
     - -3.4 ps (``scan_in[13]``, FF)
     - +0.1 ps (``raster_retire_data[19]``, FF)
   * - ``scan_in[13]`` hold at sign-off, SS, FF, TT
     - 9.0, 2.8, 5.9 ps
     - 84.6, 40.1, 57.1 ps
   * - ``reg_`` output hold, top less sign-off, SS, FF, TT
     - 23.6, 11.0, 15.8 ps
     - 23.6, 10.8, 16.1 ps
   * - Largest output pin capacitance
     - 9.1 fF (``raster_dispatch_valid[7]``)
     - 9.6 fF (``raster_dispatch_valid[7]``)
   * - Netlist
     - 16.5 MB, 16,021 scan flops
     - 16.5 MB, 16,021 scan flops
   * - Abstract
     - 890 ports, 0 off their place
     - the same file

What was not checked
--------------------

- No top was built. The reading times one instance with its ports brought
  straight out, with the constraints' own drivers and loads.
- Shift mode is not modelled. Its constraints were read once for their
  clocks (``clk``, ``cfg_clk`` and their two virtual copies, each at
  10,000 ps) and not timed. Reading constraints a second time in one
  session gives ``STA-0450`` for the virtual clocks, since
  ``set_propagated_clock [all_clocks]`` then meets them. A top that reads
  the constraints once will not see it.
- The pin shapes in the abstract were not compared with the pins in the
  GDS, and the GDS was not run through DRC or LVS at a top.
- Flat timing of the netlist with the parasitics at a top was not run.
- The macros' views are typical only, so every arc through a macro, and
  the macros' clock arrivals, are estimates.
- At the time of this reading the fifth pass with the ECO stage was not
  signed off: its sign-off run at commit a8ae531 ended in SIGNOFF FAIL, with
  routing, slack and electrical failing only on their stale pending rows.
  The run at commit ea71b58 then ended in SIGNOFF PASS with the same
  figures. Its timing gives setup +5.2 ps at SS and hold +4.6 ps at FF in
  functional mode, and the worst slew is 0.284 ns against 0.32 ns. The
  block's clock report gives 75.7 ps of skew at SS and 71.9 ps at FF
  against the 80 ps limit.
