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
     - ``pasiphae_acl``
     - GDS
     - +15.6
     - 0
     - +10.3
     - 620 places
     - 0
     - 10,539
     - ``pasiphae_acl-route-4.rst``
   * - sign-off 6
     - ``pasiphae_acl``
     - whole sign-off, PASS
     - +9.4 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 620 places
     - 0, DRC passed
     - 10,539
     - ``pasiphae_acl-signoff-2.rst``
   * - targets 2
     - ``pasiphae_acl``
     - target checks and flat timing
     - -22.8 (flat, ``scan_out``)
     - -71.8 (flat)
     - +0.4 (flat)
     - 620 places
     - not counted
     - 10,539
     - ``targets-2.rst``
   * - route 5
     - ``pasiphae_acl``
     - GDS
     - +15.7
     - 0
     - +8.7
     - 42 places
     - 0
     - 10,597
     - ``pasiphae_acl-route-5.rst``
   * - sign-off 7
     - ``pasiphae_acl``
     - whole sign-off, PASS
     - +15.7 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 42 places
     - 0, DRC passed
     - 10,597
     - ``pasiphae_acl-signoff-3.rst``
   * - targets 3
     - ``pasiphae_acl``
     - target checks and flat timing
     - -7.1 (flat, ``scan_out``)
     - -7.8 (flat)
     - -4.1 (flat)
     - 42 places
     - not counted
     - 10,597
     - ``targets-3.rst``
   * - route 2
     - ``set_engine``
     - whole sign-off, PASS
     - +25.3 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0, DRC passed
     - 6,951
     - ``set_engine-route-2.rst``
   * - route 6
     - ``pasiphae_acl``
     - GDS
     - +15.9
     - 0
     - +11.3
     - 27 places
     - 0
     - 10,723
     - ``pasiphae_acl-route-6.rst``
   * - sign-off 8
     - ``pasiphae_acl``
     - whole sign-off, FAIL (VSS drop, M4 spacing)
     - +17.8 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 27 places
     - 28 (M4.S.2)
     - 10,723
     - ``pasiphae_acl-signoff-4.rst``
   * - route 3
     - ``set_engine``
     - GDS
     - +18.8
     - 0
     - +4.6
     - 0
     - 0
     - 6,905
     - ``set_engine-route-3.rst``
   * - route 7
     - ``pasiphae_acl``
     - GDS
     - +10.4
     - 0
     - +11.0
     - 102 places
     - 0
     - 10,672
     - ``pasiphae_acl-route-7.rst``
   * - targets 4
     - both
     - target checks, flat timing, netlist checks
     - +10.7 (flat)
     - 0
     - +4.6 (flat)
     - 102 places
     - not counted
     - 10,672
     - ``targets-4.rst``
   * - release 1.0
     - both
     - whole sign-off with release bars, PASS at both levels
     - +21.5, +8.4 (sign-off)
     - 0
     - +5.4, +10.7 (sign-off)
     - 102 places
     - 0, DRC passed
     - 6,905, 10,672
     - ``release-1.0.rst``
   * - eco 1
     - ``pasiphae_acl`` revision 1.1
     - ECO on the released top to GDS: 643 cells added, 377 removed, 1,767
       nets rerouted
     - +9.1 (flow), +8.4 (sign-off)
     - 0
     - +8.5 (flow), +4.8 (sign-off)
     - 9 after the incremental route
     - 0, DRC passed, SIGNOFF OPEN on the nets_rerouted goal
     - 10,701
     - ``eco-1.rst``
   * - release 1.1
     - both, and ``pasiphae_acl`` revision 1.1
     - whole sign-off of the three configurations with release bars: PASS at
       both release 1.0 levels, FAIL on the ECO's nets_rerouted goal alone
     - +21.5, +8.4, +8.4 (sign-off)
     - 0
     - +5.4, +10.7, +4.8 (sign-off)
     - 102 places (1.0), 9 after the incremental route (1.1)
     - 0, DRC passed at all three
     - 6,905, 10,672, 10,701
     - ``release-1.1.rst``
   * - fixes 1
     - ``pasiphae_acl`` revision 1.1.1
     - three fixes at the ports, each test failing on the RTL without them;
       bench with one lane
     -
     -
     -
     -
     -
     -
     - ``fixes-1.rst``
   * - route 8
     - ``pasiphae_acl`` revision 1.1.1
     - layout anew from the fixed RTL to GDS, with the slew rounds of the
       repair stage
     - +16.5 (flow)
     - 0
     - +10.5 (flow)
     - 397 places
     - 0, not yet judged
     - 11,212
     - ``pasiphae_acl-route-8.rst``
   * - signoff 5
     - ``pasiphae_acl`` revision 1.1.1
     - whole sign-off, FAIL on levels in run 9 (the partition's GDS streamed
       again after its own run), SIGNOFF PASS in run 10
     - +11.0 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 397 places
     - 0, DRC passed
     - 11,211
     - ``pasiphae_acl-signoff-5.rst``
   * - targets 5
     - both, revision 1.1.1
     - target checks, flat timing, netlist checks
     - +17.6 (flat)
     - 0
     - +4.6 (flat)
     -
     -
     -
     - ``targets-5.rst``
   * - bridge 1
     - register bridge, revisions 1.1.1 and 1.1.2
     - synthesized alone, each flop that reads the core reset's copy late
       in turn: 14 of 36 variants fail before the mend, none after
     -
     -
     -
     -
     -
     -
     - ``bridge-1.rst``
   * - route 9
     - ``pasiphae_acl`` revision 1.1.2
     - layout anew from the mended RTL to GDS
     - +18.8 (flow)
     - 0
     - +10.9 (flow)
     - 239 places
     - 0
     - 10,836
     - ``pasiphae_acl-route-9.rst``
   * - signoff 6
     - ``pasiphae_acl`` revision 1.1.2
     - whole sign-off, SIGNOFF PASS in run 11
     - +14.7 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 239 places
     - 0, DRC passed
     - 10,836
     - ``pasiphae_acl-signoff-6.rst``
   * - targets 6
     - both, revision 1.1.2
     - target checks, flat timing, netlist checks
     - +19.0 (flat)
     - 0
     - +4.6 (flat)
     -
     -
     -
     - ``targets-6.rst``
