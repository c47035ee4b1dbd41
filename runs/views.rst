Hand-off views of the second routed pass, read back at the top
===============================================================

The hand-off views were built again by ``make views`` from the final
database of the second routed pass (commit 3fc9497, recorded in `Second
routed pass and the first whole sign-off run <route-second.rst>`_), with
the view scripts changed as below, in a build folder of their own on 2
threads. They were then read back once in a fresh OpenROAD session as a
top would read them (``scripts/read_views.tcl``): the abstract and the
three models into the timer, a top that holds the block alone, and the
functional constraints for the top at each corner. The figures below are
from that one reading. It will be redone on the database that is
released, from the project's root, with the views and the sign-off run's
timing named by their folders::

    VIEWS_DIR=build/pmm/views SIGNOFF_TIMING=build/signoff/pmm/timing/func \
        openroad -no_init -no_splash -exit scripts/read_views.tcl

What the first views got wrong
------------------------------

The views that ``make signoff`` built for the second pass had faults
that a top would meet.

The constraints were written by ``write_sdc`` after the port budgets had
been resolved against the block's own tree, so every input and output
delay named a register clock pin inside the block as its reference. A
top that has only the abstract cannot read them::

    [WARNING STA-0363] pin 'g_bank[3].bank.buffer_data[3][14]$_DFFE_PP_/CLK' not found.
    [ERROR STA-0130] pin  not found.
    Error: pmm.sdc, 16 STA-0130

They also held the functional mode alone and lost every written reason.
The constraints for the top are now written per mode from the committed
constraints, reasons included. Each budget counts from a virtual copy of
its clock whose latency is the early and late arrival at the register
nearest the block's mean, taken at each corner from the model's own
session, and the variable ``pmm_corner`` picks the corner.

``write_timing_model`` moves the constraints' derates aside while it
writes, so every value in the models was without derates. The clock tree
path shows it, 296.2 ps against the 311.0 ps that the same session
reported with the late derate of 1.05. A derate at the top reaches a
model's clock-to-output arcs but never its setup and hold values, so the
top read those 5% short. On ``tiler_pop_valid[0]`` the model's falling
setup value was 230.6 ps, and the block's own path at SS gives 264.6 ps.
Each setup and hold value is now moved by what the derates take from the
latest or earliest arrival that its port's paths allow, measured in the
model's session without common-path credit. The moves were:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup values (742)
     - Hold values (738)
   * - SS
     - +1.5 to +33.9 ps
     - +5.3 to +24.9 ps
   * - FF
     - +0.9 to +20.2 ps
     - +3.4 to +16.4 ps
   * - TT
     - +1.1 to +25.1 ps
     - +4.1 to +18.8 ps

The rebuilt model gives ``tiler_pop_valid[0]`` a falling setup value of
264.6 ps, as the block's path does.

The models gave ``VDD`` and ``VSS`` as signal inputs, 892 ports against
the netlist's 890, and the cell area of 30,591 um2 as the block's area.
They now carry both as ``pg_pin`` with a ``voltage_map`` at the corner's
supply, and the outline's 63,327 um2 as the area.

The abstract obstructed M9 over the whole outline, on top of the supply
pins. M9 is now free apart from those pins, and M1 to M8 stay obstructed
over the outline, since the block's M8 mesh lies under the pins.

The netlist was the final stage's ``6_final.v`` with 895,002 fill and
10,345 tap instances (52.6 MB). It is now written from the final database
without cells that have no signal pin (16.5 MB). The parasitics are
written once for each corner.

.. list-table::
   :header-rows: 1

   * - View
     - First views
     - Rebuilt views
   * - Constraints
     - ``pmm.sdc``, functional only, 1,770 delays referenced to two
       register pins inside the block, no reasons
     - ``pmm_func.sdc`` and ``pmm_shift.sdc``, budgets against virtual
       clocks, reasons kept, read without error at the top
   * - Models, setup and hold
     - without derates
     - with the block's derates
   * - Models, supplies and area
     - two signal inputs, 30,591 um2
     - ``pg_pin``, 63,327 um2
   * - Abstract, M9
     - obstructed over the supply pins
     - supply pins only
   * - Netlist
     - fill and tap cells included
     - equal to sign-off's ``final.v``
   * - Parasitics
     - one file
     - one file per corner, each equal to sign-off's apart from its date line

The GDS is the final stage's, as sign-off read it, and compares equal to
it byte for byte.

A reading with ideal clocks at first gave differences of about 300 ps
(output setup +297 ps, input setup -143 ps against sign-off at SS). Under
ideal clocks the timer takes the block's tree out of the model's arcs, so
a top must propagate its clocks through the block's pins. The reading
does that by setting ``clock_tree_built`` before it reads the
constraints.

What was compared
-----------------

Ports and directions agree everywhere::

    LEF           890 ports, 0 missing, 0 extra, 0 with another direction
    Liberty ss    890 ports, 0 missing, 0 extra, 0 with another direction
    Liberty ff    890 ports, 0 missing, 0 extra, 0 with another direction
    Liberty tt    890 ports, 0 missing, 0 extra, 0 with another direction

Every signal pin lies on the edge, layer and span that the pin script and
the specification's floorplan give it (0 pins off their place), on an
outline of 296.892 x 213.3 um.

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
     - each core within its span
   * - ``scan_``
     - east, M4
     - 64.0 to 149.3
     - 65.292 to 147.996

The supply pins are 24 ``VSS`` and 23 ``VDD`` stripes on M9, 1.6 um wide
at a pitch of 12.5 um per rail, from y = 2.151 to 211.149 um. The
obstructions are M1 to M8 and the four threshold-voltage layers over the
whole outline.

Clock latency in the models, in ps. The tree figures are the models'
``min_clock_tree_path`` and ``max_clock_tree_path`` of a rising edge,
without derates or a port driver. The budget reference is the early and
late arrival, with derates, of the register nearest the mean. Sign-off's
midpoint comes from its own reference register with the port driver
``BUFx4_ASAP7_75t_R``, which slows the root buffer by about 15 ps at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree
     - ``clk`` reference
     - Sign-off's midpoint
     - ``cfg_clk`` tree
     - ``cfg_clk`` reference
     - Sign-off's midpoint
   * - SS
     - 210.1 to 296.2
     - 226.0, 262.5
     - 259.6
     - 41.8 to 49.5
     - 41.6, 49.8
     - 59.6
   * - FF
     - 148.0 to 227.7
     - 162.8, 189.2
     - 183.3
     - 29.7 to 35.8
     - 30.2, 36.0
     - 39.1
   * - TT
     - 168.8 to 249.9
     - 183.9, 213.6
     - 198.8
     - 33.7 to 40.3
     - 33.9, 40.6
     - 45.8

Every tree is within the 350 ps limit. Clock to output in the top falls
from SS to FF as it must (``tiler_page_id[0]`` 539.5, 330.0 and 402.0 ps
at SS, FF and TT), so no model carries another corner's arcs.

Port slack in the top against sign-off's timing of the block alone
(``timing/func/CORNER/sta.tsv`` of the sign-off run), in ps. Sign-off
lists each endpoint's worst path, so each row compares the top's slack at
the port that is worst at sign-off with sign-off's figure for it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - SS sign-off
     - SS top
     - FF sign-off
     - FF top
   * - ``tiler_`` inputs
     - setup, hold
     - 178.4, 53.3
     - 198.9, 43.9
     - 420.4, 13.6
     - 429.6, 8.5
   * - ``tiler_`` outputs
     - setup, hold
     - 420.5, 153.3
     - 363.5, 151.3
     - 562.1, 76.5
     - 525.9, 70.3
   * - ``raster_`` inputs
     - setup, hold
     - 230.1, 42.8
     - 249.8, 32.6
     - 374.5, 11.7
     - 383.3, 6.1
   * - ``raster_`` outputs
     - setup, hold
     - 190.7, 110.5
     - 113.6, 127.4
     - 354.6, 53.3
     - 308.8, 56.8
   * - ``reg_`` inputs
     - setup, hold
     - 9,157.7, 48.2
     - 9,173.9, 37.2
     - 9,276.4, 17.1
     - 9,283.8, 11.8
   * - ``reg_`` outputs
     - setup, hold
     - 9,241.8, 98.6
     - 9,207.4, 123.4
     - 9,323.7, 48.3
     - 9,305.5, 59.8
   * - ``fe_`` outputs
     - setup, hold
     - 311.8, 106.0
     - 249.4, 110.1
     - 466.5, 54.0
     - 427.7, 51.3
   * - ``scan_`` inputs
     - setup, hold
     - 686.6, 12.5
     - 706.8, 1.9
     - 775.5, 9.3
     - 784.6, 3.5
   * - ``scan_`` outputs
     - setup, hold
     - 585.3, 140.6
     - 522.7, 144.3
     - 720.3, 68.3
     - 680.7, 63.8
   * - ``rst_n``, ``cfg_rst_n``
     - bound of 1.25 ns
     - 1,193.1
     - 1,243.1
     - 1,223.5
     - 1,258.7

TT lies between the two in every row. The differences have these causes:

- Input setup reads 7 to 20 ps better in the top. The clock reaches the
  block's pin through the top's port driver (11.4 ps at SS) while the
  budget's virtual clock has none, and the model's setup values are
  scalars taken with an ideal input slew, about 5 ps short of the real
  driver's slew on ``tiler_pop_valid[0]``.
- Input hold reads 5 to 11 ps worse in the top, for the same driver delay
  on the capture side and because the derated values carry no
  common-path credit.
- Output setup reads 18 to 77 ps worse in the top. The virtual clock
  captures at the reference's early arrival, while sign-off captures at
  its late arrival (36.5 ps apart at SS), and the top's port driver
  delays the launch. The models' clock-to-output arcs also read above the
  block's own paths: on ``raster_retire_ready[7]`` 641.0 ps against
  617.9 ps without the port driver. About 10 ps of that come from the
  model's output pin capacitance of 7.1 fF, which the top adds to the
  budgeted 20 fF.
- Output hold reads from 6 ps worse to 25 ps better in the top. A model
  keeps one clock-to-output table per output edge, from the latest path,
  and the top's early path is that table with the early derate; on
  ``reg_rdata[26]`` it is 172.1 ps, where the block's earliest path is
  151.5 ps without the port driver. At FF, where hold binds, the top
  reads at most 11.5 ps better (``reg_`` outputs).
- The reset pins' bound ignores clock latency inside the block, and the
  model turns it into a setup value against ``clk``, so the top reads 35
  to 50 ps more slack on a path with over 1.19 ns to spare.

Every difference on the hold side is within the top's 8 ps uncertainty
at FF except the ``reg_`` outputs, where the model errs by 11.5 ps.

The models report 204 drivers without parasitics in each session
(``Found 204 unannotated drivers``). They are the 128 unused read bits of
the four 256x128 macros, the 19 unread ``reg_wdata`` inputs and the
clock tree's load cells, none of which drives a load.

What was not checked
--------------------

- No top was built: the reading times one instance with its ports
  brought straight out, with the constraints' own drivers and loads.
- Shift mode is not modelled. Its constraints were read once for their
  clocks and periods, and not timed.
- The pin shapes in the abstract were not compared with the pins in the
  GDS, and the GDS was not run through DRC or LVS at a top.
- Flat timing of the netlist with the parasitics at a top was not run.
- The macros' views are typical only, so every arc through a macro, and
  the macros' clock arrivals, are estimates.
- The second routed pass is not signed off (setup -12.5 ps, hold -0.9 ps,
  clock skew and IR drop open), and the views carry its figures as they
  are.
