Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps
of setup uncertainty. Placement runs use ideal clocks and estimated parasitics; routed runs are sign-off's figures from
extracted parasitics, with hold at the worst corner. Area is standard-cell area from the
flow's report, SRAMs and partitions excluded. Overflow is the trial global route's final overflow. B0 rows are timed with
B0's hold uncertainty of 10 ps and 90 ps transition limit. Runs r004, r017 and r025 changed the testbench and its
checks alone, and have no row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `r001 <r001-first-synthesis.rst>`_
     - 0d70f6c
     - rmi_slice
     - synthesis
     - +5.2 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 18,121
     - 2,840
   * - `r001 <r001-first-synthesis.rst>`_
     - 0d70f6c
     - rmi_frontend
     - synthesis
     - +4.4 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 42,398
     - 5,800
   * - `r001 <r001-first-synthesis.rst>`_
     - 0d70f6c
     - rmi_top
     - synthesis
     - +65.6 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 6,235
     - 934
   * - `r002 <r002-placement.rst>`_
     - e91e2bc
     - rmi_slice
     - global placement, repair
     - +120.7
     - 0
     - not run
     - 0
     - not run
     - 22,430
     - 3,654
   * - `r002 <r002-placement.rst>`_
     - e91e2bc
     - rmi_frontend
     - global placement, repair
     - +43.1
     - 0
     - not run
     - 0
     - not run
     - 53,190
     - 7,258
   * - `r002 <r002-placement.rst>`_
     - e91e2bc
     - rmi_top
     - global placement, repair
     - +173.5
     - 0
     - not run
     - 0
     - not run
     - 16,309
     - 2,111
   * - `r003 <r003-slice-signoff.rst>`_
     - b8fc975
     - rmi_slice
     - routed, whole sign-off
     - +77.1
     - 0
     - +9.0
     - 0
     - 0
     - 25,325
     - 3,980
   * - `r005 <r005-partition-signoff.rst>`_
     - 4494dff
     - rmi_slice
     - routed, whole sign-off
     - +76.2
     - 0
     - +6.9
     - 0
     - 0
     - 25,592
     - 4,007
   * - `r005 <r005-partition-signoff.rst>`_
     - 4494dff
     - rmi_frontend
     - routed, whole sign-off
     - +23.3
     - 0
     - +0.35
     - 0
     - 0
     - 58,164
     - 7,862
   * - `r006 <r006-top-layout.rst>`_
     - 4494dff
     - rmi_top
     - routed, sign-off stopped before decks
     - +299.7
     - 0
     - +11.1
     - 0
     - not run
     - 19,095
     - not reported
   * - `r007 <r007-partition-record.rst>`_
     - 4494dff
     - rmi_slice
     - SIGNOFF PASS
     - +76.2
     - 0
     - +6.9
     - 0
     - 0
     - 25,592
     - 4,007
   * - `r007 <r007-partition-record.rst>`_
     - 4494dff
     - rmi_frontend
     - SIGNOFF PASS
     - +23.3
     - 0
     - +0.35
     - 0
     - 0
     - 58,164
     - 7,862
   * - `r008 <r008-top-signoff.rst>`_
     - 4494dff
     - rmi_top
     - whole sign-off, electrical open
     - +205.0
     - 0
     - +11.1
     - 0
     - 0
     - 19,095
     - 2,248
   * - `r009 <r009-a0-closure.rst>`_
     - 85abc07
     - rmi_frontend
     - SIGNOFF PASS
     - +13.9
     - 0
     - +6.8
     - 0
     - 0
     - 58,112
     - 7,863
   * - `r009 <r009-a0-closure.rst>`_
     - 85abc07
     - rmi_top
     - SIGNOFF PASS (second run)
     - +208.6
     - 0
     - +11.3
     - 0
     - 0
     - 20,864
     - 2,389
   * - `r010 <r010-b0-eco.rst>`_
     - b9350e5
     - rmi_slice B0
     - SIGNOFF PASS
     - +75.5
     - 0
     - +6.0
     - 0
     - 0
     - 26,210
     - 4,055
   * - `r010 <r010-b0-eco.rst>`_
     - b9350e5
     - rmi_frontend B0
     - SIGNOFF PASS
     - +9.5
     - 0
     - +5.0
     - 0
     - 0
     - 58,968
     - 7,927
   * - `r010 <r010-b0-eco.rst>`_
     - b9350e5
     - rmi_top B0
     - SIGNOFF PASS
     - +208.6
     - 0
     - +6.3
     - 0
     - 0
     - 20,867
     - 2,389
   * - `r011 <r011-extraction-correlation.rst>`_
     - 9ebe212
     - rmi_frontend
     - SIGNOFF PASS
     - +27.6
     - 0
     - +1.7
     - 0
     - 0
     - 57,647
     - 7,865
   * - `r011 <r011-extraction-correlation.rst>`_
     - 9ebe212
     - rmi_top
     - routed, timing, power and routing checks pass
     - +157.8
     - 0
     - +8.4
     - 0
     - not run
     - 20,266
     - 2,346
   * - `r011 <r011-extraction-correlation.rst>`_
     - 9ebe212
     - rmi_slice B0
     - SIGNOFF PASS
     - +75.5
     - 0
     - +6.0
     - 0
     - 0
     - 26,210
     - 4,055
   * - `r011 <r011-extraction-correlation.rst>`_
     - 9ebe212
     - rmi_frontend B0
     - SIGNOFF PASS
     - +8.9
     - 0
     - +5.3
     - 0
     - 0
     - 58,636
     - 7,937
   * - `r011 <r011-extraction-correlation.rst>`_
     - 9ebe212
     - rmi_top B0
     - routed, timing, power and routing checks pass
     - +142.3
     - 0
     - +7.6
     - 0
     - not run
     - 20,272
     - 2,346
   * - `r012 <r012-release.rst>`_
     - 6ca89bc
     - rmi_slice
     - SIGNOFF PASS, release
     - +76.2
     - 0
     - +6.9
     - 0
     - 0
     - 25,592
     - 4,007
   * - `r012 <r012-release.rst>`_
     - 6ca89bc
     - rmi_frontend
     - SIGNOFF PASS, release
     - +27.6
     - 0
     - +1.7
     - 0
     - 0
     - 57,647
     - 7,865
   * - `r012 <r012-release.rst>`_
     - 6ca89bc
     - rmi_top
     - SIGNOFF PASS, release
     - +157.8
     - 0
     - +8.4
     - 0
     - 0
     - 20,266
     - 2,346
   * - `r012 <r012-release.rst>`_
     - 6ca89bc
     - rmi_slice B0
     - SIGNOFF PASS, release
     - +75.5
     - 0
     - +6.0
     - 0
     - 0
     - 26,210
     - 4,055
   * - `r012 <r012-release.rst>`_
     - 6ca89bc
     - rmi_frontend B0
     - SIGNOFF PASS, release
     - +8.9
     - 0
     - +5.3
     - 0
     - 0
     - 58,636
     - 7,937
   * - `r012 <r012-release.rst>`_
     - 6ca89bc
     - rmi_top B0
     - SIGNOFF PASS, release
     - +142.3
     - 0
     - +7.6
     - 0
     - 0
     - 20,272
     - 2,346
   * - `r013 <r013-c0-trials.rst>`_
     - 1224002
     - C0, all levels
     - trials to routing in scratch folders
     - see record
     - 0
     - see record
     - 0
     - not run
     - 161,588 (trial c0t, design)
     - not run
   * - `r014 <r014-c0-signoff.rst>`_
     - fb6524b
     - rmi_slice C0
     - SIGNOFF PASS, in place
     - +61.2
     - 0
     - +5.9
     - 0
     - 0
     - 24,197
     - 3,976
   * - `r014 <r014-c0-signoff.rst>`_
     - fb6524b
     - rmi_frontend C0
     - SIGNOFF FAIL (electrical), in place
     - +22.7
     - 0
     - +4.8
     - 0
     - 0
     - 57,416
     - 8,066
   * - `r014 <r014-c0-signoff.rst>`_
     - fb6524b
     - rmi_top C0
     - SIGNOFF FAIL (scan-output gate names, slew), in place
     - +98.1
     - 0
     - +7.0
     - 0
     - 0
     - 15,114
     - 1,914
   * - `r015 <r015-c0-closure.rst>`_
     - 71323cf
     - rmi_slice C0
     - SIGNOFF PASS, in place
     - +93.9
     - 0
     - +2.6
     - 0
     - 0
     - 23,688
     - 3,945
   * - `r015 <r015-c0-closure.rst>`_
     - 96500ce
     - rmi_frontend C0
     - SIGNOFF PASS, in place (+26.7 ps with 48e3e3c's setup repair, ``--only``)
     - +18.8
     - 0
     - +2.3
     - 0
     - 0
     - 58,834
     - 8,131
   * - `r015 <r015-c0-closure.rst>`_
     - 71323cf
     - rmi_top C0
     - SIGNOFF PASS, in place
     - +71.0
     - 0
     - +3.2
     - 0
     - 0
     - 15,602
     - 1,949
   * - `r016 <r016-release-1.1.rst>`_
     - 758c662
     - rmi_slice
     - SIGNOFF PASS, release
     - +76.2
     - 0
     - +6.9
     - 0
     - 0
     - 25,592
     - 4,007
   * - `r016 <r016-release-1.1.rst>`_
     - 758c662
     - rmi_frontend
     - SIGNOFF PASS, release
     - +27.6
     - 0
     - +1.7
     - 0
     - 0
     - 57,647
     - 7,865
   * - `r016 <r016-release-1.1.rst>`_
     - 758c662
     - rmi_top
     - SIGNOFF PASS, release
     - +157.8
     - 0
     - +8.4
     - 0
     - 0
     - 20,266
     - 2,346
   * - `r016 <r016-release-1.1.rst>`_
     - 758c662
     - rmi_slice B0
     - SIGNOFF PASS, release
     - +75.5
     - 0
     - +6.0
     - 0
     - 0
     - 26,210
     - 4,055
   * - `r016 <r016-release-1.1.rst>`_
     - 758c662
     - rmi_frontend B0
     - SIGNOFF PASS, release
     - +8.9
     - 0
     - +5.3
     - 0
     - 0
     - 58,636
     - 7,937
   * - `r016 <r016-release-1.1.rst>`_
     - 758c662
     - rmi_top B0
     - SIGNOFF PASS, release
     - +142.3
     - 0
     - +7.6
     - 0
     - 0
     - 20,272
     - 2,346
   * - `r016 <r016-release-1.1.rst>`_
     - 758c662
     - rmi_slice C0
     - SIGNOFF PASS, release
     - +93.9
     - 0
     - +2.6
     - 0
     - 0
     - 23,688
     - 3,945
   * - `r016 <r016-release-1.1.rst>`_
     - 758c662
     - rmi_frontend C0
     - SIGNOFF PASS, release
     - +26.7
     - 0
     - +2.4
     - 0
     - 0
     - 58,847
     - 8,132
   * - `r016 <r016-release-1.1.rst>`_
     - 758c662
     - rmi_top C0
     - SIGNOFF PASS, release
     - +80.7
     - 0
     - +6.6
     - 0
     - 0
     - 15,538
     - 1,932
   * - `r018 <r018-front-end-buffers.rst>`_
     - facfc95
     - rmi_frontend C0 trial
     - finishing, flow's timing
     - +30.6
     - 0
     - +2.1
     - 0
     - 0
     - 54,855
     - 7,932
   * - `r019 <r019-d0-d1-trials.rst>`_
     - d2d4abe
     - rmi_slice D0
     - SIGNOFF PASS, trial
     - +84.2
     - 0
     - +2.1
     - 0
     - 0
     - 24,250
     - 4,016
   * - `r019 <r019-d0-d1-trials.rst>`_
     - d2d4abe
     - rmi_frontend D0
     - SIGNOFF PASS, trial
     - +30.7
     - 0
     - +4.9
     - 0
     - 0
     - 57,667
     - 8,111
   * - `r019 <r019-d0-d1-trials.rst>`_
     - d2d4abe
     - rmi_top D0
     - SIGNOFF PASS, trial
     - +85.1
     - 0
     - +7.2
     - 0
     - 0
     - 16,637
     - 2,061
   * - `r019 <r019-d0-d1-trials.rst>`_
     - d2d4abe
     - rmi_frontend D1
     - SIGNOFF FAIL, electrical
     - +30.4
     - 0
     - +4.6
     - 0
     - 0
     - 57,667
     - 8,111
   * - `r020 <r020-d0-clock-d1-mapping.rst>`_
     - 53cc990
     - rmi_top D0
     - SIGNOFF PASS, trial
     - +75.8
     - 0
     - +5.6
     - 0
     - 0
     - 16,546
     - 2,051
   * - `r020 <r020-d0-clock-d1-mapping.rst>`_
     - 755650e
     - rmi_frontend D1
     - SIGNOFF FAIL, electrical (9 pins)
     - +29.5
     - 0
     - +4.6
     - 0
     - 0
     - 57,667
     - 8,111
   * - `r020 <r020-d0-clock-d1-mapping.rst>`_
     - 755650e
     - rmi_top D1
     - SIGNOFF FAIL, levels
     - +75.5
     - 0
     - +5.6
     - 0
     - 0
     - 16,546
     - 2,051
   * - `r021 <r021-d1-hold-buffers-repeaters.rst>`_
     - b039a48
     - rmi_frontend D1
     - SIGNOFF PASS, trial
     - +30.0
     - 0
     - +2.8
     - 0
     - 0
     - 57,667
     - 8,111
   * - `r021 <r021-d1-hold-buffers-repeaters.rst>`_
     - 6e3fda7
     - rmi_top D1
     - SIGNOFF PASS, trial
     - +75.0
     - 0
     - +5.6
     - 0
     - 0
     - 16,546
     - 2,051
   * - `r022 <r022-release-1.2-attempts.rst>`_
     - 6e3fda7
     - rmi_frontend D0
     - SIGNOFF PASS, release bars
     - +30.7
     - 0
     - +4.9
     - 0
     - 0
     - 57,667
     - 8,111
   * - `r022 <r022-release-1.2-attempts.rst>`_
     - 6e3fda7
     - rmi_frontend D1
     - SIGNOFF PASS, release bars
     - +30.0
     - 0
     - +2.8
     - 0
     - 0
     - 57,667
     - 8,111
   * - `r022 <r022-release-1.2-attempts.rst>`_
     - 6e3fda7
     - rmi_top D0
     - SIGNOFF PASS, release bars
     - +75.8
     - 0
     - +5.6
     - 0
     - 0
     - 16,546
     - 2,051
   * - `r022 <r022-release-1.2-attempts.rst>`_
     - 6e3fda7
     - rmi_top D1
     - SIGNOFF PASS, release bars
     - +75.0
     - 0
     - +5.6
     - 0
     - 0
     - 16,546
     - 2,051
   * - `r023 <r023-e0-mends.rst>`_
     - 5fc47ed
     - rmi_frontend E0
     - SIGNOFF PASS
     - +34.5
     - 0
     - +5.0
     - 0
     - 0
     - 57,512
     - 8,249
   * - `r023 <r023-e0-mends.rst>`_
     - 5fc47ed
     - rmi_top E0
     - SIGNOFF PASS
     - +107.1
     - 0
     - +6.0
     - 0
     - 0
     - 16,486
     - 2,043
   * - `r024 <r024-e0-commit-write.rst>`_
     - 3f30e19
     - rmi_slice D0
     - SIGNOFF PASS, release bars
     - +84.2
     - 0
     - +2.1
     - 0
     - 0
     - 24,250
     - 4,016
   * - `r024 <r024-e0-commit-write.rst>`_
     - 3f30e19
     - rmi_frontend E0
     - SIGNOFF PASS, release bars
     - +34.5
     - 0
     - +5.0
     - 0
     - 0
     - 57,512
     - 8,249
   * - `r024 <r024-e0-commit-write.rst>`_
     - 3f30e19
     - rmi_top E0
     - SIGNOFF PASS, release bars
     - +93.0
     - 0
     - +6.6
     - 0
     - 0
     - 16,414
     - 2,045
