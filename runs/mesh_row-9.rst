Run row-9: the routing ECO as a repair round alone, on row-8's route
====================================================================

This run kept the routed row of run row-8 (floorplan to detailed route unchanged) and ran the routing ECO again
as a repair round alone, without the tap trims (``MESH_ROW_ECO_TRIM = 0``, commit 0558ebe), then the final
stage. It was built twice:

- the first build repaired hold with the kit's hold cells and no setup guard;
- the second build (commit 751c8e7) repairs hold keeping 5 ps of setup as well.

First build
-----------

The ECO found 78 hold misses at FF on the extracted row (-4.0 ps), inserted 3 hold buffers, sized 6 cells and
routed 156 nets again (detailed route 354 343 343 0). The flow's final report read setup +4.13 ps and no
hold miss.

``signoff run signoff/mesh_row.toml --record -j 4``, with the pending rows of routing, DRC, LVS, electrical and
slack taken out:

.. list-table::
   :header-rows: 1

   * - group
     - run row-8
     - run row-9, first build
   * - grid
     - FAIL (26 unjoined supply pins of the trimmed taps)
     - pass
   * - routing, LVS, electrical
     - pass
     - pass
   * - slack
     - setup -2.4 ps (5 local inputs), hold -2.0 and -3.0 ps (29 and 51 inbound link inputs)
     - setup -1.55 ps at SS on 1 endpoint, hold met in both modes
   * - IR
     - not run (unjoined cells)
     - FAIL: VDD 1.65% (11.5 mV at ``hold11693``, x = 1,295.7 um, y = 33.48 um; limit 1.4%)

The one setup miss runs from ``south_out_credit[5]`` through two hold buffers of the tree stage, the port
buffer and an AND2 into a hold buffer that the ECO added (``hold14712``, HB4xp67, 105 ps) ahead of
``boundary[2].south_stage/inner_out_credit[1]``::

    0.5000    1.1256 v input external delay
    0.1022    1.2584 v hold13740/Y (HB4xp67_ASAP7_75t_R)
    0.0379    1.2963 v input3727/Y (BUFx2_ASAP7_75t_R)
    0.0203    1.3167 v boundary[2].south_stage/_604_/Y (AND2x2_ASAP7_75t_SL)
    0.1052    1.4219 v hold14712/Y (HB4xp67_ASAP7_75t_R)
             -0.0016   slack (VIOLATED)

The drop on VDD rose from 1.27% in run row-7 to 1.65%, at a cell of the east end channel, which one bump feeds
alone. Of the grid changes only the via stacks change resistance: two columns of cuts instead of seven between
the channels' M2 rails and M7, which cleared the 12 M3 spacing markers at their pads (the rail via pieces keep
every cut where it was). Its fix, full stacks or more M7 straps in the end channels without the spacing
markers coming back, needs the row rebuilt from its floorplan and is not in this run.

Our own checks on the first build:

.. list-table::
   :header-rows: 1

   * - check
     - run row-7
     - run row-8 (trims)
     - run row-9, first build
   * - clock report, pairs over the plan's figures
     - 21 at SS (to 118.9 ps), 35 at FF (to 77.1 ps)
     - 17 at SS (to 81.2 ps), 25 at FF (to 52.9 ps)
     - 22 at SS (to 86.9 ps), 30 at FF
   * - flat timing, local input setup at SS
     - -1.9 ps
     - -20.9 ps
     - -15.4 ps (TNS -102.2 ps)
   * - flat timing, hold at FF
     - -8.5 ps (scan inputs, shift)
     - -10.8 ps (stop to row)
     - -2.0 ps (stop to row), scan inputs met

Without the trims, the leaf buffers and the centre taps alone take the flag pairs from up to 119 ps down to
87 ps at SS. The local setup, though, did not come back to run row-7's figure: flat timing's reference register
(``boundary[2].south_stage/inner_in_flit[6]``, behind its stage's clock gate on a tap whose BUFx3 drives
30 fF at 137 ps of slew) is clocked 625.6 ps late at SS, 30.7 ps later than run row-7's, while stop 7's clock
gate, behind the new leaf buffer, came 18 ps later. The window moves with every change to the row's tree; the
design review's fix in the stop (row 20) gives it some 60 ps.

Second build
------------

The ECO found the same 78 hold misses, and with the setup guard inserted no hold buffer: once the slew repair
ahead of it had run, hold stood at +2.5 ps at FF on the flow's view, under its 5 ps margin but met. It sized 6
cells and routed the changed nets again (detailed route 353 342 342 0). The flow's final report read setup
+4.17 ps and no hold miss.

Sign-off (``--out build/signoff_row9b``, with the IR row already in the pending list) read SIGNOFF FAIL, 28
passed, failed: slack, open: IR, the same as the first build but for one figure: setup -1.36 ps at SS on the same ``south_out_credit[5]`` path, whose last hold buffer
(``hold14715``, HB4xp67, 105 ps) the ECO had inserted again although its log counts no hold buffer. Hold is met
in both modes (+3.3 ps at FF), and the drop on VDD is 1.65% again (open). Routing, LVS, DRC in the 156 windows
run, grid, electrical and every other group pass. Power is 80.26 mW at power-virus activity.

.. list-table:: Our own checks on the second build
   :header-rows: 1

   * - check
     - result
   * - floorplan (``make mesh_row-check-floorplan``)
     - PASS, no row net with M6 wire or V6 pads inside a stop, SLVT 4.2% of 26,773 logic cells
   * - clock report
     - FAIL: 22 pairs over 56 ps at SS (to 86.9 ps), 30 over 36 ps at FF (to 52.5 ps)
   * - flat timing
     - FAIL: local setup -15.2 ps at SS on 24 endpoints (TNS -98.6 ps); hold -2.0 ps at FF on 22 endpoints from
       stop 7's egress into the east stage, in func and shift; the scan inputs meet hold (+4.9 and +7.1 ps)
   * - IR of every stop instance at 1.25 times power-virus power
     - PASS: worst stop0 VSS 2.451%, stop7 VDD 2.125%, the row's own cells VDD 2.569% at x = 1,295.9 um
       (run row-7: 2.110%), limit 3%
   * - routed cells (``make cell-classes``)
     - 26,770 counted, 6,195 of them hold buffers

