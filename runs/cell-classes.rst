Cells by class (runs stop-7 and row-7)
======================================

``make cell-classes`` (``scripts/cell_classes.tcl``) sorts every routed cell of a level into one class, by
cell type, instance name and a walk of the clock network back from every clock pin, and fails on any cell
that falls in none or on a total that differs from the database. Its "counted" line equals sign-off's
``placed_cells`` and ``cell_area_um2`` at both levels. It failed as it should on a copy of the stop with a
free NAND2 and a ``clkbuf_spare`` buffer on no clock net (``FAIL unclassified: 2 cells``), and on a missing
database.

.. list-table:: Routed cells by class
   :header-rows: 1

   * - class
     - stop (run stop-7)
     - row's own (run row-7)
   * - logic
     - 11,091 (1,213.7 um2)
     - 5,563 (251.8 um2)
   * - flops and latches
     - 5,808 (2,116.0 um2)
     - 5,391 (1,964.5 um2)
   * - clock tree, clock gates included
     - 1,411 (269.8 um2)
     - 1,366 (249.4 um2)
   * - hold buffers
     - 4,947 (360.6 um2)
     - 6,013 (607.0 um2)
   * - other repair buffers
     - 1,576 (172.0 um2)
     - 265 (29.4 um2)
   * - port buffers
     - 1,389 (101.7 um2)
     - 7,837 (571.9 um2)
   * - ties
     - 0
     - 0
   * - counted, as sign-off counts placed cells
     - 26,222 (4,233.9 um2)
     - 26,435 (3,673.9 um2)
   * - taps (not counted)
     - 746
     - 2,352
   * - fill and decap (not counted)
     - 25,838
     - 79,083

The row's hold buffers are 5,062 HB4xp67, 721 BUFx4 and 230 BUFx2, 6,013 in all. Earlier records counted
only the first kind.

Where the hold buffers go
-------------------------

Hold buffers come in chains, and each chain was followed back to the register, port or stop pin that starts
it and forward to the pins it ends on.

.. list-table:: Hold buffers by path class, row (run row-7)
   :header-rows: 1

   * - path class
     - buffers
     - chains
   * - ``south_in_*`` port to a boundary stage's inbound register
     - 2,435
     - 1,165
   * - ``north_in_*`` port to a boundary stage's inbound register
     - 2,327
     - 1,165
   * - ``west_in_*`` and ``east_in_*`` ports to the row-end stages
     - 580
     - 290
   * - scan links inside the boundary and end stages
     - 526
     - 526
   * - credit and ``ready`` inputs
     - 87
     - 48
   * - ``scan_in`` to stop 0's chains
     - 8
     - 8
   * - other
     - 50
     - 34

.. list-table:: Hold buffers by path class, stop (run stop-7)
   :header-rows: 1

   * - path class
     - buffers
     - chains
   * - ``local_in_*``, ``east_in_*`` and ``west_in_*`` to the ingress entries' flit registers
     - 2,649
     - 433
   * - ``north_in_*`` and ``south_in_*`` to the ingress entries
     - 904
     - 269
   * - scan links inside and between the banks
     - 1,069
     - 861
   * - other
     - 325
     - 144

Nearly nine in ten of the row's hold buffers sit on the inbound link inputs, about two for each flit bit. Each
input has the specification's minimum delay of 0 ps, counted from a row register near the mean clock arrival,
and it is captured by a boundary stage's inbound register behind that stage's clock gate, on a branch that
shares only the root with the reference. On ``south_in_flit[506]`` the reference was clocked at 326.5 ps and
the capture register at 378.8 ps at FF, so a 13 ps path needed some 50 ps of padding: about 35 ps of that is
the 5% variation on 340 ps of unshared tree, about 17 ps the tap's offset from the reference, and the flow's
hold margin adds 10 ps. In the stop the same holds on the inputs with a minimum delay of -36 ps (local, east
and west, about six BUFx2 a bit, since the stop bars the kit's hold cells) and 0 ps (north and south, three a
bit). The scan links take the rest, where the leaf-by-leaf order still crosses between gated subtrees.

These buffers serve the function: the port budgets and the specification's minimum delays require them. A
tree cannot remove them while the reference register shares only the root with the capture registers, and no
constraint of ours adds them. What a better tree can still take off is the tap offset, which the row's
routing ECO now trims on the extracted row (record of run row-8).

Runs stop-8 and row-11
----------------------

``make cell-classes`` on the routed stop of run stop-8 and the routed row of run row-11 first failed on six
cells of the stop (``FAIL unclassified: 6 cells``): the hold buffers that the stop's local round puts at
endpoint pins are named ``local_hold_<n>``, which the script did not know. It now counts them as hold buffers.

.. list-table:: Routed cells by class
   :header-rows: 1

   * - class
     - stop (run stop-8)
     - row's own (run row-11)
   * - logic
     - 11,091 (1,213.8 um2)
     - 5,563 (251.8 um2)
   * - flops and latches
     - 5,808 (2,116.2 um2)
     - 5,391 (1,964.4 um2)
   * - clock tree, clock gates included
     - 1,411 (269.8 um2)
     - 1,438 (255.8 um2)
   * - hold buffers
     - 5,144 (380.5 um2)
     - 6,213 (626.3 um2)
   * - other repair buffers
     - 1,576 (172.0 um2)
     - 356 (43.1 um2)
   * - port buffers
     - 1,389 (101.8 um2)
     - 7,835 (571.3 um2)
   * - counted, as sign-off counts placed cells
     - 26,419 (4,254.1 um2)
     - 26,796 (3,712.7 um2)

The row's figures are from its build before the clock slew stage, which changed one cell's threshold voltage
and no count. The hold buffers still serve the inbound link inputs and the stops' ingress registers, as in
runs stop-7 and row-9: 928 of the stop's sit on paths from ``local_in_*`` and 2,575 of the row's on paths from
``south_in_*`` into the south stages.
