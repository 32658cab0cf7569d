Interface of the mesh row and the mesh stop
===========================================

This document gives what is seen at the ports and registers of the row (``mesh_row``) and of each stop
(``mesh_stop``), fully enough to verify from. A cycle is one period of the mesh clock. "In cycle t" means
between rising edge t and rising edge t+1, and a register "is set at the end of cycle t" when it shows its new
value in cycle t+1. Sizes come from the design package (``mesh_pkg``). The ingress size E is
``INGRESS_ENTRIES``.

Flits
-----

A flit is 144 bits, a 16-bit header in bits 143:128 and a 128-bit payload in bits 127:0. Every flit is a packet
of its own.

.. list-table:: Header fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 143:141
     - ``dest_x``
     - destination column, 0 at the west end of the row
   * - 140:138
     - ``dest_y``
     - destination row, 0 at the north edge of the mesh
   * - 137
     - ``kind``
     - 0 data, 1 configuration
   * - 136:134
     - ``hops``
     - configuration only: stops still to pass before the one that consumes it
   * - 133:132
     - ``start_dir``
     - configuration only, when injected at a local port: 0 north, 1 south, 2 east, 3 west
   * - 131:128
     - reserved
     - carried unchanged

Bits 136:128 of a data flit and the whole payload are carried unchanged. The only field a stop ever changes is
``hops`` of a configuration packet that it passes on.

.. list-table:: Configuration payload
   :header-rows: 1

   * - bits
     - field
     - register written
   * - 2:0
     - column
     - ``coord_x``
   * - 5:3
     - row
     - ``coord_y``
   * - 15:8
     - threshold
     - ``threshold``
   * - 19:16
     - ratio
     - ``ratio`` (a written 0 is stored as 1)
   * - 127:20, 7:6
     - unused
     - none

Stop ports
----------

Each stop has five ports, P = ``north``, ``south``, ``east``, ``west`` and ``local``, each a pair of channels.

.. list-table:: Ports of ``mesh_stop``
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - mesh clock in mode ``func``, scan clock in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains (``scan_out`` is driven once the chains are stitched)
   * - ``starve_flag``
     - out
     - 1
     - starvation flag, from a register
   * - ``throttle``
     - in
     - 1
     - throttle request from the hub, into a register
   * - ``local_discards``
     - out
     - 8
     - discard count, from a register
   * - ``P_in_valid``, ``P_in_vc``, ``P_in_flit``
     - in
     - 1, 1, 144
     - inbound flit and its channel
   * - ``P_in_credit``
     - out
     - 2
     - one credit for channel v on bit v, from a register
   * - ``P_in_ready``
     - out
     - 1
     - inbound link ready, from a register
   * - ``P_out_valid``, ``P_out_vc``, ``P_out_flit``
     - out
     - 1, 1, 144
     - outbound flit and its channel
   * - ``P_out_credit``
     - in
     - 2
     - credits from the receiver
   * - ``P_out_ready``
     - in
     - 1
     - receiver ready

The row has the same port names with the stop index first for the north, south and local ports
(``north_in_flit[7:0][143:0]``), one ``west_*`` port at stop 0 and one ``east_*`` port at stop 7, and
``local_discards[7:0][7:0]``. Its other pins are ``mesh_clk``, ``scan_clk``, ``scan_mode``, ``scan_en``,
``rst_n``, ``scan_in[11:0]`` and ``scan_out[11:0]``. Stop 0 is at the west end and stop 7 at the east end.

Link protocol
-------------

Every link, mesh and local alike, follows the same rules in both directions. The receiver has E entries for the
link, one reserved for each channel and E - 2 shared.

Transfer
   A flit is transferred in every cycle in which ``valid`` is high. ``vc`` and ``flit`` are read only then.

Credits
   The sender keeps the number of entries that each channel holds in the receiver, ``used[v]``. It may send on
   channel v while ``used[v]`` is 0, or while the shared entries in use, the sum over both channels of
   ``max(used[v] - 1, 0)``, are fewer than E - 2. A send adds one to ``used[v]`` and a credit on bit v subtracts
   one. The receiver returns at most one credit per channel per cycle, in the cycle after the flit leaves its
   bank when it owes nothing else (see owed credits below).

Ready
   ``ready`` is high when the side that drives it is out of reset, and it has no other meaning. It comes from a
   register, so it rises in the second cycle after that side's reset ends, and it falls only as part of a reset.
   A sender that receives ``ready`` low in a cycle sends nothing in that cycle, ignores the credits that arrive
   in it, and sets ``used[v]`` to E - 1 for both channels at its end, so after a reset it waits for credits. In
   reset it does the same.

Owed credits
   A receiver keeps, for each channel, the number of credits it owes, ``owed[v]``. At the end of a cycle in
   which the ``ready`` it receives from its partner is low, ``owed[v]`` is set to E - 1 less the channel-v flits
   that its bank holds, and no credit is returned in that cycle. In any other cycle, a channel-v flit that leaves
   the bank adds one to ``owed[v]``, and while ``owed[v]`` is above 0 the credit register of channel v is set and
   ``owed[v]`` falls by one. In reset ``owed[v]`` is E - 1 and the bank is empty. In steady state ``owed[v]`` is
   0 and a credit follows its flit by one cycle. After either side's reset the receiver returns one credit per
   channel per cycle for the free entries, each channel on its own, and never waits for its bank to empty.

Order
   Flits of one channel leave a bank in the order in which they arrived. The two channels are independent: a
   flit on one channel never waits for a flit on the other, apart from the single cycle in a stop given under
   Egress.

Register stages between two partners delay ``valid``, ``vc``, ``flit``, ``credit`` and ``ready`` alike, so they
stay in order. A stop's outbound ``valid``, ``vc`` and ``flit`` come from its egress entries through a two-way
selection, and its ``credit`` and ``ready`` outputs come straight from registers.

Example. On an abutted east link, stop 2 sends a flit in cycle 0. Stop 3 writes it into its west bank at the end
of cycle 0, the flit leaves the bank in cycle 1, stop 3's ``west_in_credit`` is high in cycle 2, and stop 2's
``used`` count falls at the end of cycle 2. The round trip is three cycles, so with E = 4 a single channel
streams one flit per cycle.

Inside a stop
-------------

Ingress
   A flit is written into the bank of its input port at the end of the cycle in which it arrives, with its
   channel and its route. A configuration packet with ``hops`` greater than 0 is stored with ``hops`` one less.

Route
   A data flit goes east while ``dest_x`` is greater than ``coord_x`` and west while it is smaller; with the
   column equal it goes south while ``dest_y`` is greater than ``coord_y`` and north while it is smaller; with
   both equal it goes to the local port. A configuration packet with ``hops`` 0 is consumed by this stop. Any other
   configuration packet goes straight on: out of the port opposite the one it came in by, or out of its
   ``start_dir`` when it came in by the local port.

Leaving without a grant
   At the head of its channel in the bank, a flit leaves without passing the crossbar when it is a configuration
   packet consumed here, when it is a data flit and the stop is not configured, or when its route is the port it
   came in by (the crossbar has no U-turns). The last two are discards: the flit is dropped and
   ``local_discards`` counts it. Every flit that leaves a bank returns its credit, discarded and consumed ones too.

Allocation
   In each cycle every input chooses, by round-robin between its two channels, one head that can leave: a head that
   leaves without a grant, or one whose egress entry for its channel at its output is empty or would send in this
   cycle if ``ready`` were high and whose output received ``ready`` high in the previous cycle (see Egress). Each
   output then grants, by round-robin, one of the inputs that chose it. A granted flit crosses the crossbar and is
   written into the egress entry at the end of the cycle. A chosen head that leaves without a grant always leaves. An
   input's round-robin pointer moves past the channel that left, and an output's pointer moves past the input it
   granted. A head that is not chosen or not granted waits, and nothing else of its input moves in that cycle. After
   reset an input prefers channel 0, and an output prefers the first other input in port order (north, south, east,
   west, local).

Egress
   Each output has one entry for each channel. An entry sends when the receiver has room on that channel and
   ``ready`` is high. When both entries can send, they take turns, starting after the channel that sent last,
   and with channel 0 after reset.

   An output grants nothing in a cycle in which the ``ready`` it receives is low, and a grant withdrawn this way
   moves no round-robin pointer. The allocation itself reads a register that holds the ``ready`` received in the
   previous cycle, which keeps ``ready`` off the long allocation path. While an output receives ``ready`` low, a
   head for it therefore waits in its bank and, apart from the first such cycle, is not chosen, so its input's
   other channel leaves as usual. In that first cycle the register still holds high and a head for the output can
   still be chosen. If it is, its grant is withdrawn, nothing leaves its input in that cycle, and the input's other
   channel waits for that one cycle. When ``ready`` rises again, a head for the output can be chosen from the cycle
   after the first one in which ``ready`` is high. Heads that leave without a grant do not depend on ``ready``.

   At the row's north, south, west and east pins a stop receives the pin's ``ready`` one cycle later, through the
   boundary or row-end stage, so counted from the pin's ``ready`` each of these cycles comes one cycle later. For
   example, with ``north_out_ready[3]`` low in cycles 10 to 29, a head at stop 3 for north can be chosen and
   withdrawn in cycle 11, is not chosen in cycles 12 to 31, and can be chosen again from cycle 32.

Configuration
   A consumed configuration packet writes ``coord_x``, ``coord_y``, ``threshold`` and ``ratio`` at the end of the
   cycle in which it leaves its bank, and sets ``configured``. At most one is consumed in a cycle, taken in port
   order north, south, east, west, local. A configuration head that loses this choice waits, counts as a head that
   cannot leave, and its input chooses its other channel if that one can leave. In the cycle after a
   configuration write no flit leaves any bank, and the route of every stored data flit is computed again from
   its header and the new coordinates, so a flit that was written with the old ones is never sent by them. A
   stored configuration packet keeps the decision made at its write (consume here, or the port it leaves by),
   because its stored ``hops`` is already one less.

Starvation monitor
   The monitor keeps a wait count for each channel of the local bank. The count of channel v rises by one, up to
   255, in every cycle in which the local bank holds a head on channel v that does not leave, unless the throttle
   holds the local input in that cycle. It returns to 0 when that head leaves. ``starve_flag`` is a register that
   is set at the end of a cycle when, for some channel, the count at the end of that cycle is at least the value
   that ``threshold`` holds in that cycle and at least 1. It therefore falls at the end of the cycle in which the
   last such head leaves.

Throttle
   ``throttle`` is registered in the stop. While that register is high and ``starve_flag`` is low, the local input
   may take part in allocation only in the last R cycles of every 16, R being ``ratio`` (1 to 15). The window starts
   in the first cycle in which the register is high, so the 16 - R held cycles come first. While the stop's own
   flag is high, ``throttle`` is ignored.

.. list-table:: Stop registers
   :header-rows: 1

   * - register
     - width
     - reset
     - written by
   * - ``coord_x``, ``coord_y``
     - 3 each
     - 0
     - configuration
   * - ``threshold``
     - 8
     - 255
     - configuration
   * - ``ratio``
     - 4
     - 8
     - configuration, 0 stored as 1
   * - ``configured``
     - 1
     - 0
     - set by every configuration write
   * - ``local_discards``
     - 8
     - 0
     - adds the discards of each cycle, holds at 255

Until a stop is configured, every data flit that reaches the head of one of its banks is discarded. Configuration
packets are consumed or passed on as usual. A chip therefore configures every stop before it sends data, and the
local agent must never address its own stop.

Meeting on one resource
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more inputs request one output in one cycle
     - the output's round-robin grants one; the others wait and try again in the next cycle
   * - both channel heads of one input can leave
     - the input's round-robin picks one
   * - both egress entries of an output can send
     - they alternate
   * - a configuration packet among data flits on one channel
     - it keeps its place in that channel's order; data behind it routed before the write is routed again
   * - configuration packets at two inputs in one cycle
     - the first in port order is consumed, the other waits one cycle or more
   * - a data flit written in the same cycle as a configuration write
     - its route is computed again in the next cycle, which no flit leaves
   * - a stop's flag and its throttle at once
     - the flag wins and the throttle is ignored
   * - a reset of the row while a partner sends
     - flits that arrive while the row is in reset are dropped, the partner reloads to no free entry while
       ``ready`` is low, and the row returns its free entries as credits once out of reset
   * - an output whose received ``ready`` is low
     - it grants nothing and sends nothing, and its entries and the flits for it wait. A head for it is not
       chosen, so its input's other channel leaves as usual, except in the first such cycle, in which a head for
       it can still be chosen and hold its input for that cycle (see Egress)
   * - a reset of a partner while the row holds its flits
     - the row keeps its flits, sets what it owes from its bank while the partner's ``ready`` is low, and then
       returns one credit per channel per cycle

Resets
------

The row's ``rst_n`` pin passes through a two-flop synchronizer on both edges, so it must stay low for at least 3
mesh clock cycles with the clock running. Its synchronized value holds the row's internal reset for at least
16 cycles after the pin rises again, longer than the ``ready`` round trip of any link whose partner keeps to
the stage limit below, so a credit returned just before a reset always reaches its sender while the sender still
sees ``ready`` low, and is ignored. A registered copy of the internal reset goes to each stop and to the row's own
logic, with equal latency.

While the row is in reset every ``ready`` output of the row is low. The stops and the boundary and row-end stages
leave reset on the same edge, the one at which ``local_in_ready`` rises, and a flit is taken only when a stop or
link stage samples it on that edge or a later one. A flit sent in the last cycle before ``ready`` rises at a local
pin, or in the last two at another pin, is therefore taken, although the link protocol forbids sending it. The end
of a reset, seen at a port, is the first cycle in which that port's ``ready`` is high. At a local pin the first
credit of each channel arrives in that same cycle. At a north, south, west or east pin it arrives one cycle later,
because the stop sees its partner's ``ready`` through the boundary stage, one cycle after its own ``ready``
register rises, and returns no credit while it sees that ``ready`` low. A partner that follows its counters sends
its first flit as soon as they allow, and that flit is accepted. With E = 5 that is two cycles after its first
credit, because both channels start at E - 1 entries in use. The partners of the row (neighbouring rows, row-end
links and local agents) must follow the same rules, hold their own resets for at least 16 cycles, add at most six
register stages of their own to a link in each direction, and never drop ``ready`` except in reset.

Row timing
----------

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - north pin to south pin through one stop, or west pin to a north pin of stop 0
     - 4
   * - local pin to a north pin
     - 3
   * - credit round trip on an abutted link
     - 3
   * - credit round trip on a north or south link, counting the neighbouring row's boundary stage
     - 7
   * - a stop's local head reaching the threshold (cycle 0) to the other stops holding their local flits
     - 3, shown at their local pins in cycle 4

Take cycle 0 as the cycle at whose end a wait count reaches the threshold. At R = 8 the stop's flag is high
from cycle 1, the hub's register from
cycle 2 and every other stop's throttle register from cycle 3. Those stops hold their local input in cycles 3 to
10, so a credit that their local agents would have seen in cycle 4 is missing.
