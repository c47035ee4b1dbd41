Hand-off views of the fourth routed pass, read back at the top
===============================================================

The hand-off views were built by ``make views`` from the final database of
the fourth routed pass (commit f6807c0, RTL of commit 8be1e9e, recorded in
`Fourth routed pass <route-fourth.rst>`_), as part of the ``make signoff``
run on that database. They were then read back once in a fresh OpenROAD
session as a top would read them (``scripts/read_views.tcl``): the abstract
and the three models into the timer, a top that holds the block alone, and
the functional constraints for the top at each corner. The reading was
compared with the timing of the same sign-off run. Every figure below is
from that one reading, from the views themselves or from that run's files.
The fourth pass is not signed off, and the views carry its figures as they
are.

You can redo the reading from the project's root once the views and the
sign-off run's timing exist, with both named by their folders::

    VIEWS_DIR=build/pmm/views SIGNOFF_TIMING=build/signoff/pmm/timing/func \
        openroad -no_init -no_splash -exit scripts/read_views.tcl

``READ_DIR`` names the folder for the top's wrapper (``build/pmm/reading``
if unset). The script sets no thread count, and this reading took 16 s and
ended with exit status 0.

How the views are built
-----------------------

The first views, built for the second pass, could not be read by a top.
Their constraints referenced register pins inside the block and held the
functional mode alone, without reasons. Their models left the derates out
of every setup and hold value and gave the supplies as signal inputs, and
their abstract obstructed M9 over the supply pins. The view scripts were
changed then, and the views of this pass come from those scripts.

The constraints for the top are written per mode (``pmm_func.sdc`` and
``pmm_shift.sdc``) from the committed constraints, reasons included. Each
budget counts from a virtual copy of its clock (``clk_registers`` and
``cfg_clk_registers``) whose latency is the early and late arrival at the
register nearest the block's mean. Those arrivals are taken at each corner
in the model's own session, with the block's derates and without a port
driver, and the variable ``pmm_corner`` picks the corner.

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
   * - SS
     - +1.5 to +39.0 ps
     - +4.9 to +25.7 ps
   * - FF
     - +0.8 to +22.9 ps
     - +3.2 to +18.2 ps
   * - TT
     - +1.1 to +28.5 ps
     - +3.8 to +20.3 ps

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
       outline, since the block's M8 mesh lies under the pins
   * - Netlist (``pmm.v``)
     - written from the final database without the cells that have no
       signal pin (16.5 MB, 16,021 scan flops), byte for byte equal to
       sign-off's ``final.v``
   * - Parasitics (``pmm_ss.spef``, ``pmm_ff.spef``, ``pmm_tt.spef``)
     - one extraction with the kit's single set of RC rules, copied for FF
       and TT, each equal to sign-off's file for its corner apart from the
       date line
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
on M5.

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
     - 228.4 to 309.7
     - 231.2, 269.3 (250.2)
     - 265.3
     - 242.0 to 326.3
     - 43.3 to 50.9
     - 42.3, 51.2 (46.8)
     - 60.5
     - 56.2 to 65.3
   * - FF
     - 163.3 to 237.9
     - 167.1, 194.4 (180.8)
     - 187.9
     - 169.9 to 245.6
     - 31.1 to 37.3
     - 31.3, 37.2 (34.2)
     - 40.1
     - 36.8 to 43.3
   * - TT
     - 185.2 to 261.1
     - 188.8, 219.2 (204.0)
     - 213.8
     - not made
     - 35.2 to 41.5
     - 34.9, 41.5 (38.2)
     - 46.7
     - not made

Every tree is within the 350 ps limit. The earliest and latest ``clk``
registers are the same in the models' sessions and at sign-off
(``stack1.staged_page[2][0]`` and ``stack0.cache[13][10]``), but the models
read 13.6 ps (earliest) and 16.6 ps (latest) below the clock report at SS,
and 6.6 and 7.7 ps below it at FF. ``cfg_clk`` reads 12.9 and 14.4 ps below
at SS. The two sessions differ in the clock port's driver. The clock report
reads the functional constraints with their ``BUFx4_ASAP7_75t_R`` port
driver, as sign-off does, while the models' session leaves the driver out.
The tree figures are scalars, so the slew that a top's own driver gives the
clock pin does not reach them. The same gap shows at the register that the
SS model takes as its reference (``g_bank[7].bank.queue_word[3][0]``),
which sign-off reports 15.1 ps above the model's midpoint.

Arrivals at sample outputs in the top, late paths, fall from SS to FF with
TT between, so no model carries another corner's arcs:

.. list-table::
   :header-rows: 1

   * - Output
     - SS (ps)
     - FF (ps)
     - TT (ps)
   * - ``tiler_page_id[0]``
     - 502.3
     - 322.3
     - 384.9
   * - ``raster_dispatch_valid[0]``
     - 512.0
     - 318.9
     - 387.0
   * - ``reg_ack``
     - 240.7
     - 134.4
     - 172.1
   * - ``fe_partial_valid``
     - 522.0
     - 328.0
     - 396.3

Port slack
~~~~~~~~~~

Each row compares the top's slack at the port that is worst at sign-off
(``timing/func/CORNER/sta.tsv`` of the sign-off run, which lists each
endpoint's worst path) with sign-off's figure for it. Slacks are in ps,
setup first and hold second.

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
     - ``tiler_link_valid[1]``, ``tiler_page_ready[0]``
     - 94.3, 46.4
     - 113.2, 34.5
     - 400.7, 5.7
     - 408.8, 0.9
     - 289.2, 19.7
     - 302.0, 13.8
   * - ``tiler_`` outputs
     - ``tiler_page_valid[0]`` (``[1]`` at FF and TT), ``tiler_link_ready[0]``
     - 419.6, 144.8
     - 362.1, 144.2
     - 549.1, 82.0
     - 512.5, 78.1
     - 504.2, 105.5
     - 459.7, 102.4
   * - ``raster_`` inputs
     - ``raster_retire_data[19]``, ``raster_retire_data[16]``
     - 223.4, 30.2
     - 244.2, 20.7
     - 363.7, 11.7
     - 372.3, 5.7
     - 314.1, 17.3
     - 327.7, 11.4
   * - ``raster_`` outputs
     - ``raster_retire_ready[7]``, ``raster_dispatch_data[311]``
     - 133.1, 102.7
     - 54.6, 116.7
     - 324.8, 46.9
     - 279.6, 49.2
     - 256.9, 68.6
     - 199.6, 74.5
   * - ``reg_`` inputs
     - ``reg_req``, ``reg_addr[3]``
     - 9,152.2, 37.2
     - 9,167.9, 26.6
     - 9,272.5, 12.5
     - 9,279.7, 7.2
     - 9,230.1, 24.1
     - 9,240.3, 17.2
   * - ``reg_`` outputs
     - ``reg_ack``, ``reg_rdata[22]`` (``[24]`` at FF and TT)
     - 9,246.4, 100.7
     - 9,211.6, 124.2
     - 9,324.9, 47.9
     - 9,306.9, 58.8
     - 9,296.5, 67.2
     - 9,272.8, 83.0
   * - ``fe_`` outputs
     - ``fe_overflow_valid``, ``fe_partial_macrotiles[9]``
     - 305.1, 101.3
     - 240.4, 103.8
     - 470.5, 47.9
     - 430.6, 44.6
     - 410.4, 68.3
     - 361.5, 66.6
   * - ``scan_`` inputs
     - ``scan_in[1]``, ``scan_in[13]``
     - 693.9, 9.0
     - 713.8, -1.3
     - 777.3, 2.8
     - 785.8, -3.4
     - 744.5, 5.9
     - 757.7, -0.6
   * - ``scan_`` outputs
     - ``scan_out[0]``, ``scan_out[14]``
     - 562.8, 150.0
     - 497.5, 153.8
     - 707.6, 72.8
     - 667.1, 69.1
     - 655.5, 101.7
     - 606.0, 100.3
   * - Resets, bound of 1.25 ns
     - ``rst_n``
     - 1,179.6
     - 1,450.2
     - 1,217.4
     - 1,417.6
     - 1,204.3
     - 1,427.4

TT lies between SS and FF in every row except the top's ``scan_in[13]``
hold, which reads -0.6 ps at TT against -1.3 ps at SS. The differences
have these causes, as far as the files show them:

- Input setup reads 15.8 to 20.8 ps better in the top at SS (7.2 to 8.7 ps
  at FF, 10.2 to 13.7 ps at TT), and input hold reads 9.5 to 11.8 ps worse
  (4.9 to 6.2 ps at FF, 5.9 to 7.0 ps at TT). These follow the size of the
  clock port driver's gap above. The budget's virtual clock launches at
  arrivals measured without the driver, while sign-off launches from its
  reference register behind the driver. The setup and hold values are also
  scalars, which take no account of the input driver's slew, and the hold
  values carry the derates without common-path credit.
- ``scan_in[13]`` into the scan input of ``stack1.init_done`` is the
  block's worst hold path in functional mode at every corner (9.0, 2.8 and
  5.9 ps at sign-off). With the input hold error above, the top reads it as
  a violation of 1.3, 3.4 and 0.6 ps. A top that reads these models will
  report a hold violation there that the block's own timing does not have.
- Output setup reads worse in the top, by 57.5 to 78.5 ps on the ``clk``
  outputs and 34.8 ps on the ``reg_`` outputs at SS (36.6 to 45.2 and
  18.1 ps at FF). The virtual clock captures a setup check at the
  reference register's early arrival without the port driver (231.2 ps at
  SS), where sign-off's own reference arrival is 265.3 ps. The
  models' output pins also add their own capacitance to the budgeted
  load, 7.4 fF on ``raster_retire_ready[7]`` beside 20 fF and 7.5 fF on
  ``tiler_page_valid[0]`` beside 5 fF. The ``fe_`` and ``scan_`` outputs
  have pins of 0.3 to 0.4 fF and still read about 65 ps worse at SS, so the
  rest of the difference was not traced in this reading.
- Output hold reads from 0.6 ps worse to 23.6 ps better in the top at SS,
  and from 3.9 ps worse to 11.0 ps better at FF. A model keeps one
  clock-to-output table per output edge (one ``cell_rise`` and one
  ``cell_fall`` on ``reg_rdata[24]``), so the top's early path is that
  table with the early derate rather than the block's earliest path. The
  model is optimistic on hold by more than the top's 8 ps uncertainty on
  the ``reg_`` outputs (23.6 ps at SS, 11.0 ps at FF, 15.8 ps at TT) and
  on the ``raster_`` outputs at SS (14.1 ps). Every other hold difference
  at FF is within 8 ps.
- The reset pins' bound ignores clock latency, but the model folds the
  clock's arrival at the synchronizer into a setup value against the
  clock, and ``-ignore_clock_latency`` cannot take it out at the top. The
  SS model gives ``rst_n`` a setup value of -222.1 ps rising and -201.7 ps
  falling, while sign-off reports ``core_reset.stage1`` clocked at
  289.6 ps. So the top reads ``rst_n`` 270.6 ps better at SS (200.2 ps at
  FF, 223.1 ps at TT), and ``cfg_rst_n`` 51.3 ps better (1,246.8 against
  1,195.5 ps). Both keep over 1.17 ns of slack at sign-off.

The models' sessions report 267 drivers without parasitics at each corner
(``Found 267 unannotated drivers``). They were not traced in this reading.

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
- The fourth routed pass is not signed off. Its sign-off run gives setup
  -13.5 ps at SS in functional mode (25 of 33,565 endpoints) and 23 pins
  over the 0.32 ns slew limit at SS, and the block's clock report gives
  84.3 ps of skew at SS against the 80 ps limit. The whole ``make signoff``
  run ended with exit status 2.
