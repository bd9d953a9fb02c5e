r002: placement of every level at 1.0 GHz
=========================================

Each level was taken through floorplan, macro and pin placement, power grid, scan swap, global placement, scan
stitching and repair (``make place-rmi_top``, which builds the partitions and their views first), with the flow and
constraints of commit e91e2bc. Timing is at SS with ideal clocks, estimated parasitics, 5% derates and 30 ps of
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - Cells placed
     - Repair buffers
     - Worst slack (ps)
     - Trial global route
   * - rmi_slice
     - 133.1 x 90.2
     - 49.9% (target 52%)
     - 22,430
     - 2,174
     - +120.7
     - no overflow, 0.4% of the die over 100%
   * - rmi_frontend
     - 329.8 x 47.0
     - 48.1% (target 50%)
     - 53,190
     - 4,710
     - +43.1
     - no overflow, 7.4% of the die over 100%
   * - rmi_top
     - 331.4 x 255.4 (1.30:1)
     - 11.4% (no target)
     - 16,309
     - 7,298
     - +173.5
     - no overflow, 0.5% of the die over 100%

The first placement of the slice met by only +40.5 ps. Its worst path ran from the ``rst_n`` port straight into the
synchronous reset of the 1,024 written bits, within the 250 ps that a partition may spend behind an input pin. The
slice now registers its reset once beside the pin, so the written bits see a full cycle, and its worst slack rose to
+120.7 ps. The worst paths are now the bank's saturation count and the scan output.

The front end's worst paths run from the configuration unit's filler start to the compressed start index, and from
a row's position to its carried word address, both at about +43 ps. Its trial route shows a dense strip in the
middle of the north edge, where the lane pins meet the deinterleaver.

The top's worst path is ``opd_data`` into the front end at +173.5 ps. Its 7,298 repair buffers drive the write
crossbar's fan-out to four slices and the long wires of the band and column.

The floorplan check (``make check-floorplan-NAME``) passes at every level. Not run: clock tree, hold, routing and
sign-off beyond the early run.
