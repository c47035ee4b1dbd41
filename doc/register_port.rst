Register port and resets
========================

The register port runs in the ``cfg_clk`` domain and reaches the registers
in the ``clk`` domain through ``pmm_reg_bridge``. The bridge carries one
access at a time with a four-phase handshake on two levels: a request level
from the configuration side and a done level from the core side. Each level
crosses through its own two-flop ``pmm_sync``. The access fields and the
response are held in registers while the level that announces them crosses,
so they are qualified data and need no synchronizer. ``pmm_regs`` decodes
the access in the ``clk`` domain.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``reg_bridge.request``
     - ``cfg_clk``
     - ``clk``
     - Synchronizer ``reg_bridge.request_sync``
   * - ``reg_bridge.request_write``, ``request_addr``, ``request_wdata``
     - ``cfg_clk``
     - ``clk``
     - Qualified, taken into ``acc_write``, ``acc_addr``, ``acc_wdata`` when
       the access is issued
   * - ``reg_bridge.done``
     - ``clk``
     - ``cfg_clk``
     - Synchronizer ``reg_bridge.done_sync``
   * - ``reg_bridge.response_error``, ``response_rdata``
     - ``clk``
     - ``cfg_clk``
     - Qualified, taken into ``reg_error`` and ``reg_rdata`` at the acknowledge
   * - ``rst_n``
     - pin
     - ``clk``
     - Reset synchronizer ``core_reset``
   * - ``cfg_rst_n``
     - pin
     - ``cfg_clk``
     - Reset synchronizer ``cfg_reset``

Every crossing is bounded with ``set_max_delay`` of 1.25 ns and
``-ignore_clock_latency``, with its hold check cut by ``set_false_path
-hold``. The bound keeps the skew between a level and its fields under one
``clk`` period, which the synchronizer's two stages cover. The synchronizer
stages (``stage1`` and ``stage2``) are not scanned, and no scan chain may end
on a ``stage1``.

Normal access
-------------

The configuration side starts an access when it samples ``reg_req`` high
while it is idle, the previous done level has fallen and the port is not
entering reset. It holds the fields and raises the request level. The core
side issues the access once per request level, as a one-cycle ``acc_valid``,
and raises the done level with the response when ``acc_done`` arrives. The
configuration side then raises ``reg_ack`` with the response and lowers the
request level. The core side lowers the done level when it sees the request
level fall.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - ``cfg_clk`` edge 0
     - ``reg_req`` sampled high, request level and fields registered
   * - 2 or 3 ``clk`` edges later
     - Request level through ``request_sync``
   * - 1 ``clk`` edge later
     - ``acc_valid`` for one cycle, fields taken into ``acc_*``
   * - 2 ``clk`` edges later
     - ``acc_done`` with ``acc_error`` and ``acc_rdata``
   * - 1 ``clk`` edge later
     - Done level and response registered, at most 8.75 ns after edge 0
   * - ``cfg_clk`` edge 3 (4 if the done level misses edge 1)
     - ``reg_ack`` high with ``reg_error`` and ``reg_rdata``, request level low
   * - First edge that samples ``reg_req`` low
     - ``reg_ack`` low
   * - 2 ``cfg_clk`` edges after the done level falls
     - Next access may start

A host that registers ``reg_req`` from ``reg_ack`` completes an access every
7 ``cfg_clk`` cycles.

In ``pmm_regs`` an access takes three cycles. The decode is registered at the
end of the ``acc_valid`` cycle. In the next cycle a write takes effect
(``LOW_WATER``, or the clear of ``ERRORS_A`` or ``ERRORS_B``), and the read
data is registered. ``acc_done`` follows in the third cycle. ``mt_index`` is
``acc_addr[7:2]``, so the tracker's ``mt_data`` is valid in the second cycle.
Error pulses are registered beside the block and added one cycle later, so a
counter lags its pulse by two cycles. A pulse in the cycle of a clear is not
counted.

Reset synchronizers
-------------------

``pmm_reset_sync`` samples the inverted reset pin with two plain flops and
adds a third. ``port_rst`` is the second stage and ``rst`` is the third, so
in assertion and in release the port registers lead the logic by one cycle.
After a reset pin falls, ``port_rst`` is high after the second edge that
samples it low, the port registers clear at the third edge and the logic at
the fourth. ``rst`` stays high for as many cycles as the pin was sampled low.

Core reset
----------

The core half of the bridge keeps one register without a reset,
``taken``, which marks that the present request level has been issued. It
clears only when the request level falls, so a core reset cannot make the
bridge issue an access twice. After the reset ends the core side handles the
request level that it finds as follows.

.. list-table::
   :header-rows: 1

   * - State at the reset
     - Outcome
   * - Request level not yet issued (also a request made during the reset)
     - Issued after the reset ends, acknowledged normally
   * - Issued, response not yet taken by the configuration side
     - Answered with an error, ``reg_ack`` with ``reg_error`` and zero data
   * - Response already taken
     - Acknowledged normally, since the access completed before the reset

The error answer waits for the end of the reset, so the response registers
never change while the configuration side may still take the response from
before the reset. The configuration side needs no knowledge of the core
reset, because the core side answers every request that it issued.

Configuration reset
-------------------

The configuration reset clears ``reg_ack``, ``reg_error`` and ``reg_rdata``
from ``port_rst``, and holds the request level low. The core side sees the
level fall, clears ``taken`` and its done level, and drops the response of an
access that is still in ``pmm_regs``. Such a write may or may not take
effect. The configuration side refuses a request at the edge at which it
enters reset, because the logic reset would withdraw it one cycle later,
possibly after the core side had taken it. A request that you raise during
the reset waits until it ends and is issued once.

Minimum reset lengths
---------------------

You must hold each reset low for at least 40 ns with both clocks running.
When you apply both resets together, as at power-up, ``rst_n`` must also
rise at least 50 ns after ``cfg_rst_n`` has fallen. The lengths and the order
that the logic needs are derived below. 40 ns covers both lengths, and 50 ns
leaves six ``clk`` periods of margin on the order.

``cfg_rst_n``
    The first ``cfg_clk`` edge after the pin falls may be lost to
    metastability, so the first clean sample is at most 10 ns after the fall.
    ``reg_ack`` is cleared two edges later, at most 30 ns after the fall. A
    reset of 40 ns therefore ends after ``reg_ack`` is low, and a host that
    starts an access in the first cycle after the reset never sees the
    acknowledge of the old one. The request level stays low for at least
    three ``cfg_clk`` cycles (30 ns). The core side needs one ``clk`` cycle to
    see it fall, and its last access in ``pmm_regs`` ends within three
    ``clk`` cycles (3.75 ns), well before the level can rise again.

``rst_n``
    The synchronizer needs one clean sample, which a low time of two ``clk``
    periods (2.5 ns) guarantees. Every ``clk`` register clears in one cycle
    of ``rst``. The error answer of the bridge changes the response at least
    one ``rst`` length after the done level falls, while the configuration
    side takes a response at most one ``cfg_clk`` period plus the crossing
    bound (11.25 ns) after its last sample of the done level. ``rst`` must
    therefore last more than 11.25 ns. A pin held low for 40 ns keeps
    ``rst`` high for at least 31 cycles (38.75 ns).

``rst_n`` after ``cfg_rst_n``
    Because ``taken`` has no reset, the core side issues any request level
    that it finds high when its reset ends. It cannot tell a level left from
    power-up, with fields that no host wrote, from a request that waited
    across a core reset, so the configuration side must have dropped the
    level first. ``cfg_reset`` samples the fall cleanly at most 10 ns after
    it, and its ``rst`` clears the request level three edges later, at most
    40 ns after the fall. The level reaches ``request_sync`` within the
    crossing bound (1.25 ns), and the core side sees it low after at most
    three ``clk`` edges (3.75 ns), so at most 45 ns after the fall. The core
    side's reset ends at the third ``clk`` edge after ``rst_n`` rises at the
    earliest, more than 2.5 ns after the rise, and it issues only a level
    that it still sees high after that edge. ``rst_n`` must therefore rise at least 42.5 ns
    after ``cfg_rst_n`` falls.

The bridge relies on ``cfg_clk`` being slower than three ``clk`` periods,
which the clock plan holds by a factor of 2.7.

Unit test
---------

``tests/unit/run_reg_bridge.sh`` runs the bridge and the register block with
both reset synchronizers in Icarus (with ``MACROTILES`` at 64 and at 40) and
in Verilator. The testbench checks every register, the saturating error
counters, back-to-back accesses, and each reset at its minimum length
asserted in every cycle of an access, alone and together, with an access in
the first cycle after each reset. It also applies core resets of 1.5 to
9.3 ns. Every access is tagged with its own number in the upper write-data
bits, so the testbench asserts that no access reaches the registers twice,
out of order or without a request.
