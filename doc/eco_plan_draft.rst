Timing ECO of the 104 MHz stepping
----------------------------------

The stepping ``ctg_104`` runs ``clk`` at 9.615 ns on the frozen routed
database of the 100 MHz base. It is closed by timing-ECO rounds, so that its
logic, clock tree, pins, outline and power grid are those of the base. Its
constraints are the func ones with the shorter period, and every port budget
stays in ns. Sign-off judges it with a configuration of its own, which
compares the final layout with the frozen database and runs the power
workload at 9.615 ns.

Rounds
~~~~~~

Round 0 is a copy of the frozen database with its views. Each later round
starts from the database of the round before and from sign-off's own
extraction of it at ss and ff, repairs setup at ss, then hold at ff where
it is missed, and is placed, routed, filled, streamed and written out as
the base is. A round may only resize cells, move cells and add
buffers on data nets. We hold the rest as follows:

* No flop is added or removed, and a resized flop stays a flop.
* Clock nets and the cells that drive them keep their cells, sizes, places
  and sinks. The router may still move their wires.
* Macros, pins and the supply wires do not change.
* Cells that a round leaves alone are locked while the new, resized and
  moved ones are legalized, and only nets on their pins are routed again.

Our own check compares each round with the frozen database and with the
round before, and fails on any breach of these rules or of the limit below.
The netlist of each round is to be proved equal to the frozen netlist by a
netlist-to-netlist proof, which is not in place yet.

Touched instances
~~~~~~~~~~~~~~~~~

The count is taken against the instances of the frozen finished netlist,
which is the netlist of the hand-off views: fill, decap and tap cells are
left out, and macros, clock-tree cells, diodes and the base's repair and
hold buffers are counted. An instance counts once, in the first kind that
fits it:

============ ==============================================================
Kind         Instance
============ ==============================================================
Added        Its name is not in the frozen database (a buffer of a round)
Resized      Same name, another cell
Moved        Same name and cell, another origin or orientation
============ ==============================================================

All rounds together may touch at most 4% of the frozen count. Fill and
decap that the finish places again do not count, and a removed instance is
a breach in itself. The present routed layout holds 125,540 such instances,
which would allow 5,021.

Failing ends by class
~~~~~~~~~~~~~~~~~~~~~

Ends are classed by their path, in this order: a port at either end, an SRAM
as the start, the candidate FIFO at either end, the merge-split block at
both ends (the decision loop), and all others. Setup is judged at ss in
``func`` and hold at ff in both modes. The round plan follows the classes:

==================== ====================================================
Class                Repair
==================== ====================================================
Decision loop        Sizes and moves in the first round
Other (lane sums)    Sizes and moves in the first round
Long nets            Buffers and sizes in the second round, for ends that
                     are still within 0.1 ns
FIFO read (hold)     Hold buffers at ff, only where hold is missed
SRAM read, ports     Repaired with the rest if they come to fail
==================== ====================================================

The first round aims at 0.05 ns of setup slack and the second at 0.1 ns,
which covers the spread between the flow's extraction and sign-off's. Hold
is repaired to 0.03 ns and only at ends that miss it, because the repair
would otherwise pad hundreds of ends that meet hold narrowly, each of which
counts as touched.
