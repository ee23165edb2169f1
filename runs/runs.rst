Runs
====

Every run that decided something, in order. Setup slack is at the slow (SS) corner with 5% derates and the
specification's uncertainty, and hold slack is the worst over the corners, which after the clock tree is the fast
(FF) one. Before the clock tree both use ideal clocks. Overflow counts global-route gcell edges over their real
track capacity, and DRC counts the judged markers of the sign-off command's DRC in its sampled windows. Area is
standard-cell area in um2 (the macros' 4,985 um2 excluded). ``signoff.csv`` holds the last whole run's figures of
each configuration: the base design of each grade (``kodiak_rdoq`` at 850 MHz, ``kodiak_rdoq_1000`` at 1 GHz,
release 1.3's runs), its ERRCTL ECO (``kodiak_rdoq_errctl``, ``kodiak_rdoq_1000_errctl``), the compact
derivative (``kodiak_rdoq_compact``, release 1.6), the eight-lane derivative (``kodiak_rdoq_x8``, release 1.8's
layout) and the table-reset ECO of each of the four delivered designs (``*_table_reset``, release 1.9).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `First synthesis <01_first_synthesis.rst>`_, eight lanes
     - e1aeb2e (``LANES`` 8)
     - global route
     - +14.2
     - 0
     - -6.2
     - 0
     - not run
     - 134,642
     - 19,278
   * - `Trial placement <02_trial_placement.rst>`_, four lanes
     - dfbdf1d
     - global route
     - +31.4
     - 0
     - -8.0
     - 0
     - not run
     - 72,540
     - 10,334
   * - `First whole sign-off <03_first_signoff.rst>`_
     - 7e37267 (RTL 860db2b)
     - GDS, whole sign-off
     - +31.0
     - 0
     - +10.1
     - 0
     - 68
     - 74,365
     - 10,393
   * - `Grid, naming and outline fixes <04_signoff_fixes.rst>`_, bit naming
     - 7dcd01a
     - GDS, whole sign-off
     - +43.4
     - 0
     - +8.6
     - 0
     - 0
     - 74,698
     - 10,448
   * - `Grid, naming and outline fixes <04_signoff_fixes.rst>`_, last run
     - 75ec272
     - GDS, whole sign-off (OPEN)
     - +38.8
     - 0
     - +12.3
     - 0
     - 0
     - 75,158
     - 10,481
   * - `Packed lane arrays <05_rtl_registers.rst>`_
     - 10980be
     - GDS, sign-off without bench checks
     - +31.8
     - 0
     - +12.3
     - 0
     - 0
     - 75,499
     - 10,467
   * - `Release 1.0 sign-off <06_release.rst>`_, clean checkout
     - 94800ce
     - GDS, whole sign-off (PASS)
     - +31.8
     - 0
     - +12.3
     - 0
     - 0
     - 75,499
     - 10,467
   * - `Release 1.0 sign-off <06_release.rst>`_, release run
     - f2f8628 (``v1.0``)
     - GDS, whole sign-off and ``--release`` (PASS)
     - +31.8
     - 0
     - +12.3
     - 0
     - 0
     - 75,499
     - 10,467
   * - `Release 1.1: clock power <07_release_1_1.rst>`_, second layout
     - 0c46246
     - GDS, sign-off without bench checks
     - +29.7
     - 0
     - +7.4
     - 0
     - 0
     - 72,318
     - 10,236
   * - `Release 1.1: clock power <07_release_1_1.rst>`_, third layout
     - f59f572
     - GDS, sign-off without bench checks
     - +29.7
     - 0
     - +12.4
     - 0
     - 0
     - 73,144
     - 10,297
   * - `Release 1.1: clock power <07_release_1_1.rst>`_, whole run with ``--record``
     - eb4fbfd
     - GDS, whole sign-off (PASS)
     - +29.7
     - 0
     - +12.4
     - 0
     - 0
     - 73,144
     - 10,297
   * - `Release 1.1: clock power <07_release_1_1.rst>`_, clean checkout
     - 78d53fe (``v1.1``)
     - GDS, whole sign-off (PASS)
     - +29.7
     - 0
     - +12.4
     - 0
     - 0
     - 73,144
     - 10,297
   * - `Release 1.1: clock power <07_release_1_1.rst>`_, release run
     - 78d53fe (``v1.1``)
     - GDS, whole sign-off and ``--release`` (PASS)
     - +29.7
     - 0
     - +12.4
     - 0
     - 0
     - 73,144
     - 10,297
   * - `1 GHz grade: trial at global route <08_trial_1ghz.rst>`_, 1 GHz
     - 7990133
     - global route
     - +23.0
     - 0
     - -8.4
     - 0
     - not run
     - 72,161
     - 10,177
   * - `Release 1.2: two speed grades <09_release_1_2.rst>`_, first 1 GHz layout
     - 7990133
     - GDS, whole sign-off (only ``record`` failed)
     - +31.3
     - 0
     - +9.8
     - 0
     - 0
     - 77,419
     - 10,706
   * - `Release 1.2: two speed grades <09_release_1_2.rst>`_, 850 MHz with the hold ECO, ``--record``
     - 81ab1fd with the ECO of 9875f8a
     - GDS, whole sign-off (PASS)
     - +34.1
     - 0
     - +17.3
     - 0
     - 0
     - 74,563
     - 10,404
   * - `Release 1.2: two speed grades <09_release_1_2.rst>`_, 1 GHz with the hold ECO, ``--record``
     - 81ab1fd with the ECO of 9875f8a
     - GDS, whole sign-off (PASS)
     - +31.1
     - 0
     - +17.2
     - 0
     - 0
     - 78,600
     - 10,803
   * - `Release 1.2: two speed grades <09_release_1_2.rst>`_, clean checkout and release run, 850 MHz
     - 4a339f5 (``v1.2``)
     - GDS, whole sign-off and ``--release`` (PASS)
     - +34.1
     - 0
     - +17.3
     - 0
     - 0
     - 74,563
     - 10,404
   * - `Release 1.2: two speed grades <09_release_1_2.rst>`_, clean checkout and release run, 1 GHz
     - 4a339f5 (``v1.2``)
     - GDS, whole sign-off and ``--release`` (PASS)
     - +31.1
     - 0
     - +17.2
     - 0
     - 0
     - 78,600
     - 10,803
   * - `Release 1.3: spare cells <10_release_1_3.rst>`_, whole sign-off with ``--record``, 850 MHz
     - 7c60925 and the refreshed views
     - GDS, whole sign-off (PASS)
     - +31.8
     - 0
     - +17.0
     - 0
     - 0
     - 76,160 (74,946 without the spares)
     - 10,603 (10,455)
   * - `Release 1.3: spare cells <10_release_1_3.rst>`_, whole sign-off with ``--record``, 1 GHz
     - 7c60925 and the refreshed views
     - GDS, whole sign-off (PASS)
     - +33.7
     - 0
     - +17.2
     - 0
     - 0
     - 79,843 (78,629)
     - 10,962 (10,813)
   * - `Release 1.3: spare cells <10_release_1_3.rst>`_, clean checkout and release run, 850 MHz
     - a8b9313
     - GDS, whole sign-off and ``--release`` (PASS)
     - +31.8
     - 0
     - +17.0
     - 0
     - 0
     - 76,160 (74,946 without the spares)
     - 10,603 (10,455)
   * - `Release 1.3: spare cells <10_release_1_3.rst>`_, clean checkout and release run, 1 GHz
     - a8b9313
     - GDS, whole sign-off and ``--release`` (PASS)
     - +33.7
     - 0
     - +17.2
     - 0
     - 0
     - 79,843 (78,629)
     - 10,962 (10,813)
   * - `Release 1.4: ERRCTL by a metal-only ECO <11_release_1_4.rst>`_, clean checkout, whole sign-off with ``--record`` and release run, 850 MHz
     - a509a60
     - GDS, whole sign-off and ``--release`` (PASS)
     - +31.8
     - 0
     - +16.9
     - 0
     - 0
     - 76,160 (74,946 without the spares)
     - 10,603 (10,455)
   * - `Release 1.4: ERRCTL by a metal-only ECO <11_release_1_4.rst>`_, clean checkout, whole sign-off with ``--record`` and release run, 1 GHz
     - a509a60
     - GDS, whole sign-off and ``--release`` (PASS)
     - +33.3
     - 0
     - +17.2
     - 0
     - 0
     - 79,843 (78,629)
     - 10,962 (10,813)
   * - `Release 1.5: the ERRCTL ECO from the working tree <12_release_1_5.rst>`_, clean checkout, ECO configuration's whole sign-off with ``--record`` and release run, 850 MHz
     - 485d41e
     - GDS, whole sign-off and ``--release`` (PASS)
     - +31.8
     - 0
     - +16.9
     - 0
     - 0
     - 76,160 (74,946 without the spares)
     - 10,603 (10,455)
   * - `Release 1.5: the ERRCTL ECO from the working tree <12_release_1_5.rst>`_, clean checkout, ECO configuration's whole sign-off with ``--record`` and release run, 1 GHz
     - 485d41e
     - GDS, whole sign-off and ``--release`` (PASS)
     - +33.3
     - 0
     - +17.2
     - 0
     - 0
     - 79,843 (78,629)
     - 10,962 (10,813)
   * - `Release 1.6: the compact derivative <13_release_1_6.rst>`_, trial placement and global route of the first floorplan
     - 61aac06
     - global route
     - +29.4
     - 0
     - -8.6
     - 0
     - not run
     - 69,291
     - 9,934
   * - `Release 1.6: the compact derivative <13_release_1_6.rst>`_, first whole sign-off, without ``--record``
     - 61aac06 (working tree)
     - GDS, whole sign-off (only ``record`` failed, no row yet)
     - +31.1
     - 0
     - +16.0
     - 0
     - 0
     - 75,395 (74,269 without the spares)
     - 10,532 (10,394)
   * - `Release 1.6: the compact derivative <13_release_1_6.rst>`_, clean checkout, whole sign-off with ``--record`` and release run
     - b59627d
     - GDS, whole sign-off and ``--release`` (PASS)
     - +31.1
     - 0
     - +16.0
     - 0
     - 0
     - 75,395 (74,269 without the spares)
     - 10,532 (10,394)
   * - `Release 1.7: the eight-lane derivative <14_release_1_7.rst>`_, trial A, the placer's own lane arrangement
     - before bc80aaf (working tree)
     - GDS, whole sign-off (``rebuilt`` and ``record`` failed: no views or row yet)
     - +32.9
     - 0
     - +17.3
     - 0
     - 0
     - 146,865
     - 20,502
   * - `Release 1.7: the eight-lane derivative <14_release_1_7.rst>`_, trial B, the grades' stripes, fenced
     - before bc80aaf (working tree)
     - global route
     - -31.1
     - -171.6
     - -11.7
     - 0
     - not run
     - 140,299
     - 19,726
   * - `Release 1.7: the eight-lane derivative <14_release_1_7.rst>`_, trial C, two columns and a spine, fenced
     - before bc80aaf (working tree)
     - global route
     - +4.7
     - 0
     - -10.9
     - 0
     - not run
     - 138,416
     - 19,592
   * - `Release 1.7: the eight-lane derivative <14_release_1_7.rst>`_, trial D, ring round the tables, fenced
     - before bc80aaf (working tree)
     - global route
     - -22.3
     - -22.3
     - -6.6
     - 0
     - not run
     - 138,374
     - 19,586
   * - `Release 1.7: the eight-lane derivative <14_release_1_7.rst>`_, trial E, C with an unfenced second pass
     - before bc80aaf (working tree)
     - global route
     - +2.9
     - 0
     - -8.8
     - 0
     - not run
     - 135,969
     - 19,382
   * - `Release 1.7: the eight-lane derivative <14_release_1_7.rst>`_, trial F, D with an unfenced second pass, taken forward
     - bc80aaf
     - global route
     - +24.2
     - 0
     - -8.8
     - 0
     - not run
     - 135,223
     - 19,354
   * - `Release 1.7: the eight-lane derivative <14_release_1_7.rst>`_, first layout, ``slack``, ``electrical`` and ``clocks`` only
     - bc80aaf
     - GDS (spare and clock checks failed)
     - +31.7
     - 0
     - +17.1
     - 0
     - not run
     - not taken
     - not taken
   * - `Release 1.7: the eight-lane derivative <14_release_1_7.rst>`_, clean checkout, whole sign-off with ``--record`` and release run
     - feebc12
     - GDS, whole sign-off and ``--release`` (PASS)
     - +39.0
     - 0
     - +16.7
     - 0
     - 0
     - 145,589 (143,671 without the spares)
     - 20,421 (20,187)
   * - `Release 1.8: hold buffers and clock tree <15_release_1_8.rst>`_, layout 1, ``slack``, ``electrical`` and ``clocks`` only
     - before 4ef3aa0 (working tree)
     - GDS (own clock check failed: latest register 298.3 ps)
     - +48.5
     - 0
     - +16.5
     - 0
     - not run
     - not taken
     - not taken
   * - `Release 1.8: hold buffers and clock tree <15_release_1_8.rst>`_, layout 2
     - before 4ef3aa0 (working tree)
     - GDS, no sign-off run
     - not taken
     - not taken
     - not taken
     - 0
     - not run
     - not taken
     - not taken
   * - `Release 1.8: hold buffers and clock tree <15_release_1_8.rst>`_, layout 3, first whole run
     - 3747d4e, clean checkout
     - GDS, whole sign-off (``equiv``, ``rtl``, ``gatesim`` failed: scan_out joined through a functional inverter pair;
       ``power``, ``ir`` and ``goals`` failed too, their messages not read before the run's folder was cleared)
     - not taken
     - 0
     - not taken
     - 0
     - 0
     - not taken
     - not taken
   * - `Release 1.8: hold buffers and clock tree <15_release_1_8.rst>`_, layout 3 corrected, whole run
     - cf94061, clean checkout
     - GDS, whole sign-off (``rebuilt`` failed: the committed Liberty views were the first build's)
     - +30.2
     - 0
     - +16.2
     - 0
     - 0
     - 138,274
     - 19,831
   * - `Release 1.8: hold buffers and clock tree <15_release_1_8.rst>`_, clean checkout, whole sign-off with ``--record`` and release run
     - 545f811
     - GDS, whole sign-off and ``--release``
     - +30.2
     - 0
     - +16.2
     - 0
     - 0
     - 138,274 (136,356 without the spares)
     - 19,831
   * - `Release 1.9: the table-reset ECO <16_release_1_9.rst>`_, four designs side by side
     - a0de02b, clean checkouts
     - whole sign-off stopped: ``design`` failed on 13 bench runs (at most 12); the 850 MHz sign-off process killed for memory
     - not taken
     - 0
     - not taken
     - 0
     - 0
     - not taken
     - not taken
   * - `Release 1.9: the table-reset ECO <16_release_1_9.rst>`_, 850 MHz, whole sign-off with ``--record``
     - c031a1e, clean checkout
     - table-reset ECO, whole sign-off
     - +31.8
     - 0
     - +16.9
     - 0
     - 0
     - 76,160
     - 10,603
   * - `Release 1.9: the table-reset ECO <16_release_1_9.rst>`_, 1 GHz, whole sign-off with ``--record``
     - c031a1e, clean checkout
     - table-reset ECO, whole sign-off
     - +33.3
     - 0
     - +17.2
     - 0
     - 0
     - 79,843
     - 10,962
   * - `Release 1.9: the table-reset ECO <16_release_1_9.rst>`_, compact, whole sign-off with ``--record``
     - c031a1e, clean checkout
     - table-reset ECO, whole sign-off
     - +31.1
     - 0
     - +16.0
     - 0
     - 0
     - 75,395
     - 10,532
   * - `Release 1.9: the table-reset ECO <16_release_1_9.rst>`_, eight lanes, whole sign-off with ``--record``
     - c031a1e, clean checkout
     - table-reset ECO, whole sign-off
     - +30.2
     - 0
     - +16.2
     - 0
     - 0
     - 138,274
     - 19,831
