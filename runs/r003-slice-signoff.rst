r003: first routed slice and its sign-off
=========================================

``rmi_slice`` was taken through clock tree, global and detailed routing, fill and GDS (``make final-rmi_slice``) and
signed off with ``signoff run signoff/rmi_slice.toml``, with the flow of commit b8fc975.

A first quick run (``--only slack,electrical,clocks``) failed ``electrical``::

   fail port_buffers: 10 ports meet logic with no buffer or pad between: clear, lane_valid[0] ... and 5 more

The synchronous-reset flops behind ``clear``, ``lane_valid`` and ``rd_valid`` have an AND gate on their data input,
so those ports met logic directly. The repair stage now buffers every input port before design repair.

The first whole run then stopped six checks (rtl, structure, crossings, equiv, power, ir) at reading the netlist::

   ERROR: Cannot add cell `\memory_clock_0' because a signal with the same name was already created

The clock tree stage had named each SRAM's own clock buffer and its output net alike, which the database allows and
Verilog does not. Buffers are now named ``NAME_buffer`` and their nets ``NAME``. The same run found gate-level
simulation failing from three of four random starts on an assertion of the front end's RTL
(``carried word does not continue the row``), which judged random state before the first reset. The design's
assertions now wait for seven reset cycles (commit 546100e), and gatesim passes from every start.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - Second whole run
   * - Checks passed
     - 19
     - 27 (only ``record`` failed, for want of ``runs/signoff.csv``)
   * - Setup slack SS / TT / FF, func (ps)
     - +77.1 / +130.4 / +160.2
     - +77.1 / +130.4 / +160.2
   * - Hold slack SS / TT / FF (ps)
     - +24.2 / +16.3 / +9.0
     - +24.2 / +16.3 / +9.0
   * - Clock-pin slew at TT (ps, limit 60)
     - 44.4
     - 44.4
   * - Clock latency, skew, port skew (ps)
     - 205, 46, 13.7
     - 205, 46, 13.7
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
   * - Static IR drop
     - not run
     - 0.32% (limit 1.5%)
   * - Power on the workload
     - not run
     - 18.9 mW (12.1 mW of it the eight SRAMs at 1.5 mW each)
   * - Placed cells, utilization by sign-off's definition
     - 25,325, 67.3%
     - 25,325, 67.3%

Sign-off's utilization counts the SRAMs. By the specification's definition (standard cells over the core less
SRAMs and halos) the routed slice reads 54.8%, over its 52% target, because the tree and hold repair added cells after
the outline was set from the placed area. That miss is listed as open. The figures rest on the SRAM's abstract,
typical-only view and are estimates where they involve its timing.
