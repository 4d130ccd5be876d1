.. ---------------------------------------------------------------------------
.. r025_port_skew.rst: three attempts at the tile's port register window
.. ---------------------------------------------------------------------------

================================================
R025 the tile's port registers against the mean
================================================

Release 1.3 holds the tile's port skew, the distance of its furthest port register from the mean
clock arrival at SS, to release 1.2's 12.4 ps (a goal of the 1 GHz configuration). The whole
sign-off R024 read 16.8 ps on the 1 GHz layout (limit 55.5 ps), at ``r_data_n[84]`` 279.0 ps
against a mean of 262.2 ps. A session of the project's timer on the same netlist and parasitics
listed 723 port registers, of which 141 lay more than 12.4 ps after the mean: 101 memory read-data
registers (``r_data_n``), 37 configuration registers and 3 of the AR skid buffer, all by the
tile's south pins. None lay more than 11.5 ps before it. The tree builder reported the registers'
latency from 263.6 to 285.2 ps, so the mean lies near the early end and these registers at the
late end.

Each attempt rebuilt the tile from its placed database at 4 threads and was read by the timer
session on the flow's own parasitics, which gave 17.8 ps on R024's tile (sign-off: 16.8 ps).

.. table:: Table 1. Attempts on the port register window

   ======================================================  ==============  ==========================
   Attempt                                                 Furthest        Note
   ======================================================  ==============  ==========================
   R024 as laid out (skew bound 30 ps)                     17.8 ps         sign-off 16.8 ps
   skew bound 24 ps on the tree                            23.3 ps         mean moved to 272.0 ps
   no skew on purpose (``-may_skew 0 -useful_skew 0``)     17.8 ps         the same tree, byte for byte
   port registers re-hung within 10 ps at the tree's end   18.0 ps         22 moved, 12.4 ps estimated
   port registers re-hung within 4 ps at the tree's end    27.5 ps (est.)  184 moved, leaves loaded
   ======================================================  ==============  ==========================

A tighter skew bound rebuilt the tree with a later mean and a wider tail. The tree held no skew on
purpose, so turning that off changed nothing. Moving late port registers to a nearby leaf whose
arrival brings them into the window looked right on the placement-estimated clock wires, but the
routed wires put the tail back at 18 ps, and a tighter window moved so many registers that the
leaves they joined slowed down. None of the three was kept, and the goal stays missed in the
pending list with these figures. Sign-off's own limit on the window (55.5 ps) is met with room.
