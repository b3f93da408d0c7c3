Runs
====

Each run that decided something, in order, with its record. WNS and TNS are
setup at SS on the long-life views. Hold is timed from the clock tree on, and
router violations from detailed routing on. Before the routing stage the
overflow is that of a trial global route after placement. Area is standard-cell area
without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - place 1
     - ``set_engine``
     - placement
     - +36.4
     - 0
     - not timed
     - 0
     - not routed
     - 6,564
     - ``set_engine-place-1.rst``
   * - place 2
     - ``set_engine``
     - placement
     - +36.6
     - 0
     - not timed
     - 0
     - not routed
     - 6,564
     - ``set_engine-place-1.rst``
   * - place 3
     - ``set_engine``
     - placement
     - +36.4
     - 0
     - not timed
     - 0
     - not routed
     - 6,567
     - ``set_engine-place-1.rst``
   * - place 4
     - ``set_engine``
     - placement
     - +25.4
     - 0
     - not timed
     - 0
     - not routed
     - 6,401
     - ``set_engine-place-2.rst``
   * - place 5
     - ``set_engine``
     - placement
     - +6.2
     - 0
     - not timed
     - 0
     - not routed
     - 6,417
     - ``set_engine-place-2.rst``
   * - place 6
     - ``set_engine``
     - placement
     - +19.0
     - 0
     - not timed
     - 0
     - not routed
     - 6,375
     - ``set_engine-place-2.rst``
   * - place 1
     - ``pasiphae_acl``
     - global route
     - -382
     - -35,272
     - not timed
     - 155,187 tracks
     - not routed
     - 9,204
     - ``pasiphae_acl-place-1.rst``
   * - place 2
     - ``pasiphae_acl``
     - global route
     - -273
     - -20,797
     - not timed
     - 780,360 tracks
     - not routed
     - 9,331
     - ``pasiphae_acl-place-1.rst``
   * - place 3
     - ``pasiphae_acl``
     - global route
     - -404
     - -5,818
     - not timed
     - 1,994 tracks
     - not routed
     - 8,421
     - ``pasiphae_acl-place-1.rst``
   * - place 4
     - ``pasiphae_acl``
     - global route
     - -404
     - -5,818
     - not timed
     - 1,021 tracks
     - not routed
     - 8,421
     - ``pasiphae_acl-place-1.rst``
   * - place 5
     - ``pasiphae_acl``
     - global route
     - -370
     - -4,260
     - not timed
     - 1,581 tracks
     - not routed
     - 8,828
     - ``pasiphae_acl-place-1.rst``
   * - place 6
     - ``pasiphae_acl``
     - global route
     - -183
     - -4,750
     - not timed
     - 926 tracks
     - not routed
     - 9,118
     - ``pasiphae_acl-place-1.rst``
   * - place 7
     - ``pasiphae_acl``
     - global route
     - -465
     - -9,187
     - not timed
     - 2,443 tracks
     - not routed
     - 8,839
     - ``pasiphae_acl-place-1.rst``
   * - place 8
     - ``pasiphae_acl``
     - global route
     - -389
     - -9,187
     - not timed
     - 1,442 places
     - not routed
     - not recorded
     - ``pasiphae_acl-place-2.rst``
   * - place 9
     - ``pasiphae_acl``
     - global route
     - -77
     - not recorded
     - not timed
     - 1,358 tracks
     - not routed
     - not recorded
     - ``pasiphae_acl-place-2.rst``
   * - place 10
     - ``pasiphae_acl``
     - global route
     - -46.5
     - -867
     - not timed
     - 469 tracks
     - not routed
     - 9,341
     - ``pasiphae_acl-place-2.rst``
   * - place 7
     - ``set_engine``
     - placement
     - +21.5
     - 0
     - not timed
     - 0
     - not routed
     - 6,447
     - ``set_engine-route-1.rst``
   * - route 1
     - ``set_engine``
     - sign-off
     - +26.0
     - 0
     - +6.3
     - 0
     - 0
     - 6,785
     - ``set_engine-route-1.rst``
   * - route G to L
     - ``pasiphae_acl``
     - routing
     - -92 to +6.1
     - not recorded
     - -5.7 to +10.8
     - 466 to 2,782 places
     - 0
     - 10,317 to 11,280
     - ``pasiphae_acl-route-1.rst``
   * - route M
     - ``pasiphae_acl``
     - GDS
     - +1.0
     - 0
     - +10.6
     - 2,371 places
     - 0
     - 10,523
     - ``pasiphae_acl-route-1.rst``
   * - sign-off 1 to 4
     - ``pasiphae_acl``
     - whole sign-off
     - +1.0 (flow), sign-off met
     - 0
     - sign-off met
     - 2,371 places
     - 0, DRC passed
     - 10,523
     - ``pasiphae_acl-signoff-1.rst``
   * - route 2
     - ``pasiphae_acl``
     - GDS
     - +7.3
     - 0
     - +10.3
     - 554 places
     - 0
     - 10,548
     - ``pasiphae_acl-route-2.rst``
   * - ir 2
     - ``pasiphae_acl``
     - sign-off's drop check
     - not run
     - not run
     - not run
     - 554 places
     - not run
     - 10,548
     - ``pasiphae_acl-ir-2.rst``
   * - route 3
     - ``pasiphae_acl``
     - GDS
     - +5.9
     - 0
     - +10.3
     - 620 places
     - 0
     - 10,537
     - ``pasiphae_acl-route-3.rst``
   * - ir 3
     - ``pasiphae_acl``
     - sign-off's drop check
     - not run
     - not run
     - not run
     - 620 places
     - not run
     - 10,537
     - ``pasiphae_acl-ir-3.rst``
   * - sign-off 5
     - ``pasiphae_acl``
     - whole sign-off, FAIL on setup
     - -1.4 (sign-off)
     - -1.4
     - sign-off met
     - 620 places
     - 0, DRC passed
     - 10,537
     - ``pasiphae_acl-signoff-2.rst``
   * - route 4
     - ``set_engine`` revision 1.1.3
     - routing and the new repair stage: slew rounds with pins on clock
       paths, timing repair, trunk-layer mend
     - +18.6 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0
     - 7,007
     - ``set_engine-route-4.rst``
   * - signoff 1
     - ``set_engine`` revision 1.1.3
     - whole sign-off, SIGNOFF PASS
     - +21.5 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0, DRC passed
     - 7,007
     - ``set_engine-signoff-1.rst``
   * - route 10
     - ``pasiphae_acl`` revision 1.1.3
     - layout anew against route 4's views, with the clock-path slew rounds
       on OpenROAD's extraction
     - +15.9 (flow)
     - 0
     - +10.8 (flow)
     - 84 places
     - 0
     - 10,705
     - ``pasiphae_acl-route-10.rst``
   * - signoff 7
     - ``pasiphae_acl`` revision 1.1.3
     - whole sign-off, SIGNOFF PASS in run 13
     - +15.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 84 places
     - 0, DRC passed
     - 10,705
     - ``pasiphae_acl-signoff-7.rst``
   * - targets 7
     - both, revision 1.1.3
     - target checks, slew checks, flat timing, netlist checks
     - +16.1 (flat)
     - 0
     - +9.2 (flat)
     -
     -
     -
     - ``targets-7.rst``
