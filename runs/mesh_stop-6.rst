Run stop-6: routing ECO on the stop, first SIGNOFF PASS
=======================================================

This run starts from the routed and VT-swapped database of run stop-5 and adds a third ECO session,
``flow/eco/route_eco.tcl``, run by ``make mesh_stop-final`` after the swaps (four threads). It was read with
``signoff run signoff/mesh_stop.toml --record``.

The session reads the parasitics that the first ECO session extracted (the swaps keep every pin and wire, so
they still hold), then:

- ``repair_design`` with the flow's 15% slew margin found 7 nets near or over the slew limit, among them the
  60-load crossbar select net of run stop-5, and split them with 6 buffers;
- ``repair_timing -setup`` with a 5 ps margin and sizing only found 5 endpoints (the three ``west_in_credit``
  paths among them) and upsized 4 cells;
- the unchanged cells were locked while the 10 new or resized cells were legalized, and the wires of the 26 nets
  whose pins changed or moved were removed and routed again, globally and then in detail.

The router ended with no violation (1,119 after its first pass, then 660, 646, 0), in 60 minutes at four threads:
it reworked the whole die, not only the 26 nets. Its estimate before detailed routing read hold at -31.5 ps,
because ``estimate_parasitics -global_routing`` replaces the extracted parasitics of every net, the clock nets
too; sign-off's extraction finds hold met (below).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - run stop-5
     - run stop-6
   * - verdict
     - SIGNOFF OPEN (24 pass; slack, electrical open)
     - SIGNOFF PASS (26 pass)
   * - setup WNS at SS (func, extracted)
     - -2.8 ps, 3 output endpoints
     - +5.6 ps (allocator to egress register); outputs +6.7 ps
   * - hold WNS at FF
     - +2.1 ps
     - +1.6 ps (``east_in_flit[135]`` input path)
   * - worst slew
     - 0.332 ns at FF, 18 pins over 0.32 ns
     - 0.288 ns at FF, none over
   * - DRC markers (36 of 85 windows)
     - 0
     - 0
   * - static IR at power-virus power (limit 1.0%)
     - 0.82% (5.8 mV)
     - 0.82% (5.75 mV, VSS), VDD 0.37%
   * - power (power-virus run, TT)
     - 8.75 mW
     - 8.76 mW
   * - clock port skew at SS (limit 45.5 ps), mean insertion
     - (not recorded)
     - 32.5 ps, 260 ps
   * - cells, cell area, SLVT share
     - 25,726, 4,196.8 um2, 2.8%
     - 25,732, 4,198.9 um2, 2.8% (723 cells)

The sign-off run passed every check that applies: lock, design, bench, coverage, mutants, RTL and netlist
equivalence, gate-level simulation, placement, grid, size, structure, LVS, routing, DRC in the windows that it
ran, electrical, parasitics, corners, slack, exceptions, SDC, clocks, crossings, power and IR. The items that do
not apply (frozen, macros, antenna, rebuilt, levels, goals, faults, record) are those of a partition without
macros and of a run before the freeze. Two rows of ``signoff/pending`` (slack and electrical) were removed, since
sign-off reports that nothing fails under them.

What was not checked: the DRC deck ran on 36 of the die's 85 windows as sign-off draws them, so the other 49 were
not run; equivalence and the RTL comparison held ``scan_en`` at 0, and left the eight ``scan_out`` ports out.
13,621 markers lie in 14 rules that sign-off does not judge, since stock blocks break them as well.

Own checks on this database
---------------------------

- ``scripts/scan_shift.sh mesh_stop``: 8 chains of 725, 1,024 bits each, 0 wrong; SCAN SHIFT PASS.
- ``scripts/clock_report.sh mesh_stop``: insertion at the port registers 256.8 to 290.0 ps mean by group at SS,
  east to west and west to east setup spreads 26.7 and 44.3 ps against the 56 ps allowed; CLOCK REPORT PASS at
  both corners.
- ``make mesh_stop-check-final``: outline 160.704 x 40.500 um (3.97:1), 54.00% at the floorplan, 723 of 25,732
  cells SLVT (2.8%); all targets met.

The row's views were written again from this database. Its LEF is unchanged. Its timing tables moved by up to
12.8 ps at the slow corner, 7.5 ps at the typical one and 4.6 ps at the fast one (largest change of any value).
Hold at FF is +1.6 ps on an input path (``east_in_flit[135]`` into the east bank), which leaves little margin
for the row's flat timing.
