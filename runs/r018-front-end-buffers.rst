r018: the front end's port and setup repair buffers in C0, traced
===================================================================

Two figures of C0's front end in release 1.1 (r016) had no recorded cause. It has 2,529 port buffers where B0 has
995, and 2,391 ``rebuffer`` cells of setup repair where r014 inserted 58. Both were traced on release 1.1's stage databases.
A fix for D0 was then laid out in a scratch folder from release 1.1's stitched front end (``7_stitch``) and C0's
synthesis, with C0's settings and the two lines below over them, through finishing. Counts are by instance name, as
``make cell-classes`` sorts them, with taps and fillers left out.

Port buffers
------------

All of C0's port buffers come from the repair stage's port buffering, and no later step adds, splits or clones one.
The 2,550 cells named ``input<N>`` and ``output<N>`` after placement are the same 2,550 in the routed layout. Hold
repair resized 21 of them to HB delay cells, which count as hold buffers, and that leaves 2,529. The difference from
B0 has two parts.

The outputs account for 1,397. C0's front end buffers its output ports as well as its inputs
(``port_buffers {-inputs -outputs}``), so each of the 1,397 outputs gets one buffer next to its pin. Setup repair
never needed them, and 1,389 were sized down to BUFx2. They do not shorten the register's wire either. In the routed
layout 900 outputs reach their buffer through one to five design-rule repeaters on the wire from the register (505
through one, 189 through two, 112 through three and 94 through more). The other 497 are fed straight from a
register.

The inputs account for 158. B0 keeps A0's layout, in which the placer kept its own trial repairs (r013). When the
ports were buffered there, 158 data inputs were already driving a placer buffer, so they got none of their own, and
that first cell counts as repair. C0 leaves the placer's repairs out and buffers all 1,153 data inputs. These
158 are the same cells as before, counted in another class.

Setup repair at global route
----------------------------

The 2,391 ``rebuffer`` cells are what remains of 2,597 buffers inserted by the setup repair of the global route stage,
which also took out 275. Detailed routing and the finishing rounds add none. The repair runs in mode func only,
because ``repair_modes`` is ``func`` for the front end, and the stage reads the constraints once. The worst endpoints
are ``scan_out[0]`` and ``st_start``'s scan input under func's 720 ps scan budgets. The "shift-mode setup repair" of
r015 and of the README's open items was therefore a misreading. Scan enable and test mode are not involved, since
case analysis holds them and ``repair_test_controls`` is 0. The extraction's 30 ps margin is not involved either,
because it belongs to finishing, which only resized five cells for setup.

The cells lie mostly on the wide fanout logic inside the design. Traced to their endpoints on the global routes,
1,088 lie on paths into the queue entries (759 from the queues' ``occupancy`` registers, 267 from ``u_deal.slot`` and
62 from the write indexes), 506 on paths into the row units' registers, and only 90 on ``opd_data`` to
``port_data``. After the stage, 2,149 of them lie on paths with 50 ps or more of slack at SS.

Between r014's commit (fb6524b) and release 1.1 (758c662), the front end's constraints, ``tools/pnr_c0.tcl`` and the
flow's stage scripts up to global route are unchanged. ``flow/c0/rmi_frontend.tcl`` added the finishing settings and
lowered ``hold_margin`` from 10 to 5 ps (commit 96500ce). Setting ``hold_margin`` back to 10 on release 1.1's placed
database gives r014's front end again, with 58 buffers from setup repair at global route, 57,416 cells and 4,098 hold
buffers, as r014 and r015 recorded. The margin changes nothing in setup repair itself. It changes the layout that the repair starts from.

The stage's log shows the repair sizing cells first and then making one buffering pass over the paths under its
aim. The pass is kept or taken back as a whole, by the worst slack that it leaves. With 10 ps of hold margin, sizing left
``scan_out[0]`` at -5.4 ps, buffering could not raise it, and the pass was taken back. With 5 ps, sizing left the
same endpoint at +6.3 ps, buffering took the worst slack to +14.4 ps, and all 2,433 of the pass's buffers were kept,
although the endpoints under the aim went from 2 to 7. The figure is therefore a threshold effect of one late
endpoint under the 10 ps margin of the global routes (``route_setup_margin``). It does not measure what the front
end needs. The path that decided it, as the global routes read it after the repair::

                33.1    1.5  262.3 ^ skid_data[135]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     1    8.8   34.2   16.8  418.7 v rebuffer90144/Y (INVx4_ASAP7_75t_SL)
                13.1    0.2  449.3 v scan_out[0] (out)
                     -720.0  462.5   output external delay
                              13.2   slack (MET)

Four inverters of the pass stand between the register and the output buffer. The launching register sits behind the
skid buffer's clock gate, 58 ps after the mean clock arrival from which the budget counts.

Trials at global route
----------------------

Each trial started from release 1.1's placed database, or from its stitched one where the ports changed, and ran
the stages that follow up to global route. Slack is the global route stage's own report, func at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold margin (ps)
     - Route setup margin (ps)
     - Ports buffered
     - Setup repair buffers
     - Buffering pass
     - Setup at SS (ps)
   * - r014, reproduced
     - 10
     - 10
     - inputs, outputs
     - 58
     - taken back
     - +5.1
   * - release 1.1
     - 5
     - 10
     - inputs, outputs
     - 2,597, 275 taken out
     - kept
     - +13.2
   * - route margin 0
     - 5
     - 0
     - inputs, outputs
     - 39
     - taken back
     - +22.1
   * - inputs only
     - 5
     - 10
     - inputs
     - 33
     - taken back
     - +10.6
   * - both (D0)
     - 5
     - 0
     - inputs
     - 0
     - taken back
     - +13.5

Fix for D0
----------

The flow can't change how the setup repair judges its buffering pass. It can drop the 10 ps aim on the global
routes, which finishing exceeds anyway with its 30 ps on the extraction, and it can leave the outputs unbuffered. Two
layouts were finished: the route margin alone on release 1.1's clock tree, and both changes from the stitched
database. The D0 settings of the front end carry::

   # repair
   set port_buffers {-inputs}

   # global route
   set route_setup_margin 0

Without the output buffers, placement adds 213 more repeaters on the longer wires that they drove, and 386 outputs
are driven straight from their registers.

.. list-table:: Front end after finishing, release 1.1 against the trials
   :header-rows: 1

   * - Figure
     - C0, r016
     - Route margin 0
     - Both changes
   * - Port buffers
     - 2,529
     - 2,526
     - 1,146
   * - Setup repair buffers (``rebuffer``)
     - 2,391
     - 0
     - 0
   * - Design-rule and timing repair buffers
     - 11,618
     - 9,357
     - 9,578
   * - Hold buffers
     - 3,101
     - 3,094
     - 2,643
   * - Clock tree
     - 445
     - 445
     - 400
   * - Standard cells
     - 58,847
     - 56,587
     - 54,855
   * - Cell area (um2)
     - 8,176
     - 8,068
     - 7,932
   * - Setup at SS, func, flow's final report
     - +30.0
     - +31.0
     - +30.6
   * - Setup at SS, func, budget register chosen on the extraction
     - +26.4 (``scan_in[0]``)
     - +32.0 (``scan_out[0]``)
     - +21.0 (``scan_out[0]``)
   * - Setup at SS, shift, budget register chosen on the extraction
     - +4,746.4
     - +4,752.0
     - +4,741.0
   * - Hold at FF, func, flow's final report
     - +2.4
     - +2.2
     - +2.1
   * - Hold at FF, func, budget register chosen on the extraction
     - +2.4
     - +2.2
     - -1.2 (``opd_data[47]``)

With the route margin alone, the front end loses 2,260 cells and gains 5.6 ps of setup with hold unchanged. Leaving
the outputs unbuffered as well takes 1,732 more cells off, but that layout misses hold by 1.2 ps on a pass-through
input when its budgets are counted as sign-off counts them.

The flow's final stage reads its constraints before the extraction, so its port budgets count from the register
whose clock arrives nearest the mean with no wires, and sign-off chooses that register on its extraction. In release
1.1 the flow's register (``g_queue[7].u_queue.entry[14]``, 217.4 ps at SS and 107.7 ps at FF on the extraction) came
5.6 and 4.9 ps ahead of sign-off's (``u_deal.slot[552]``, 223.0 and 112.6 ps). That errs to the safe side for hold on
the inputs, and the 30 ps setup margin of finishing covers the inputs' setup. In the D0 trial the flow's register is
``port_data[105]``, behind the port registers' clock gate, at 234.5 and 116.9 ps. That is 12.6 and 4.0 ps behind the
register that the extraction gives (``g_row[2].u_row.position[3]``, 221.9 and 112.9 ps), so the flow's reading is
too high for the outputs' setup and the inputs' hold. Timed with the register chosen on the extraction, release 1.1
reads +26.4 ps against sign-off's +26.7 ps, so those are the figures to expect from sign-off.

What failed or was left unchecked
---------------------------------

- The layout with both changes would miss hold at FF by 1.2 ps on ``opd_data[47]`` to ``port_data[47]``. The cause
  is the register that the flow counts its budgets from, which changed with the new placement and clock tree. It needs a change in the flow's stage scripts, which every revision shares, before the outputs are left
  unbuffered.
- No sign-off, power or flat timing was run on either trial, and the top was not laid out against their views.
  Without output buffers the front end's outputs are driven by repeaters or by the registers themselves, so the top's
  timing of them must be read again.
- The trials' route stages ran on 4 threads in place of 8.
- The slice also buffers its outputs in C0 (545 port buffers), which was not tried.

D0 takes both changes, and reads the constraints again on each extraction of its finishing rounds
(``extracted_budgets``), so that the budgets count from the register that sign-off chooses. The D0 trial and its
sign-off record the result.
