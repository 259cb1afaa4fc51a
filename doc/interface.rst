=============================
Dachstein-ARE interface
=============================

This is what the tile sees at the ports and registers of ``are_top``. The
function behind it is in the specification (*Dachstein-ARE specification*).

Ports
=====

N is 0 or 1. Every output is driven from a register, and every input is
registered at the pins before it is used, except the clocks and resets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 468.75 MHz, rising with every second ``core_clk`` edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``linkN_rx_valid``
     - in
     - 1
     - core
     - a flit is presented on ``linkN_rx_flit``
   * - ``linkN_rx_flit``
     - in
     - 544
     - core
     - ingress flit
   * - ``linkN_ready``
     - out
     - 1
     - core
     - the engine is out of reset and enabled; the router presents flits only
       while it is high
   * - ``linkN_rx_credit``
     - out
     - 1
     - core
     - the flit presented two cycles before was accepted, parked or
       dropped; returns one ingress credit
   * - ``linkN_rx_hold``
     - out
     - 1
     - core
     - the flit presented two cycles before was held; returns one ingress
       credit, and the router presents the flit again
   * - ``linkN_tx_valid``
     - out
     - 1
     - core
     - a flit is sent on ``linkN_tx_flit``
   * - ``linkN_tx_flit``
     - out
     - 544
     - core
     - egress flit
   * - ``linkN_tx_credit``
     - in
     - 1
     - core
     - one egress credit returned by the router
   * - ``barrier_arrive``
     - in
     - 1
     - core
     - one-cycle pulse: the tile arrives at a barrier
   * - ``barrier_done``
     - out
     - 1
     - core
     - one-cycle pulse: the barrier has completed on all tiles
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - reg
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - reg
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - reg
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - reg
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - reg
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - reg
     - interrupt, high while ``ERR_STATUS & IRQ_ENABLE`` is not zero
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable; 0 in function
   * - ``test_mode``
     - in
     - 1
     - shift
     - test mode; bypasses the reset synchronizers; 0 in function
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs

Link protocol
=============

A flit that the router drives on ``linkN_rx_valid`` and ``linkN_rx_flit`` in
cycle 0 is registered at the end of cycle 0 and decided in cycle 1. The
response is registered at the end of cycle 1: the engine drives exactly one
of ``linkN_rx_credit`` and ``linkN_rx_hold`` high for one cycle in cycle 2,
for every flit presented while ``linkN_ready`` was high. A flit presented
while ``linkN_ready`` is low gets no response and is ignored.

A hold waits only for the engine's own pipeline (a drain or owed send in the
flit's pipe, a bank or park port taken by the other link, the bypass gap of
its line, or an epoch change), never for a credit or another tile, so a held
flit is taken when it is presented again after the engine has moved on. No
drain or owed send is decided in a cycle in which at least 4 of a link's
responses in the 16 cycles before it were holds.

A link whose flit is held because it lost the bank or the park port to the
other link starts a conflict run, which lasts the next 4 cycles and restarts
at every such hold. In a run the link wins the bank and park-port conflicts,
except against an older run of the other link: of two runs, the one that
began first wins. A flit can therefore lose again inside its own run (a flit
decided in cycles t and t + 2 can lose both times to a run of the other link
that began in cycle t - 1). Outside runs the priority link wins. The priority
is one register, link 0's after a core reset: every conflict of a cycle
reads it, and it passes to the other link once at the end of each cycle
that had a conflict, whichever link won. A flit that the router presents
again no later than cycle 4 of each held presentation is held at most 6
times (7 when an epoch change falls among them) and is taken at the seventh
presentation at the latest (*Dachstein-ARE specification*, Holds).

Partials leave as kind 2, and an owed send leaves as a paired partial
(kind 6) when the partner's partial of the same line, round and sequence is
parked in the engine. The engine takes a paired partial only in order: it
never parks one, owes no end-to-end credit for it, holds it when its pipe is
busy, and drops one that its line does not await with ``ERR_STATUS`` bit 2.

The router's obligations:

- it presents a flit only while ``linkN_ready`` is high and it holds an
  ingress credit; it starts with 4 ingress credits each time
  ``linkN_ready`` rises, and regains one with each ``linkN_rx_credit`` or
  ``linkN_rx_hold``;
- it presents a held flit again, and it may present other flits in
  between; the bound on the holds of one flit above needs the held flit
  presented again no later than cycle 4 of its held presentation (two
  cycles after the hold is on the pin); the port budgets leave no time to
  present it in cycle 2, so a router presents it in cycle 3 after
  registering the hold, or in cycle 4 when it also registers its flit
  output, ahead of the flits that wait;
- it grants at least 16 and at most 31 egress credits each time
  ``linkN_ready`` rises, one ``linkN_tx_credit`` pulse each, and then one
  pulse for each egress flit whose buffer it frees, within 2 cycles of
  registering the flit while its downstream is free, so that the pulse is on
  ``linkN_tx_credit`` at the latest in the third cycle after the flit was on
  ``linkN_tx_flit``; with exactly 16, an owed-send pick can leave a sum of
  its cycle without an egress credit, which costs the link one cycle of one
  flit per cycle, and 17 or more avoid it (*Dachstein-ARE specification*,
  Link credits);
- it sends no ``linkN_tx_credit`` pulse while ``linkN_ready`` is low on its
  pin, and it returns each buffer once, with its own pulse when the buffer
  frees while ``linkN_ready`` is high, or else in the grant after the next
  rise; the engine counts a pulse in cycle c when ``linkN_ready`` is high in
  cycle c + 2;
- it takes the egress flits that leave after ``linkN_ready`` falls (at most
  10 cycles' worth) into the buffer their credits reserved, returns no credit
  for them, and grants its free buffer again only when ``linkN_ready`` rises;
- when ``linkN_ready`` falls, it drops its credit counts, and when it rises
  again, it presents again every flit that got no response.

The host's obligations: it loads a line only after it has received that
line's previous result; every tile loads the lines of an epoch in one common
order with barriers at the same places; and it issues loads and barriers only
once every tile has applied the same epoch (*Dachstein-ARE specification*,
Starting and changing epochs).

Each reset input is held low for at least 5 edges of its own clock with both
clocks running, and the router and the register fabric ignore the engine's
outputs until the fifth edge after the reset input falls.

Registers
=========

The register port is an AXI4-Lite slave on ``reg_clk`` with a 12-bit byte
address and 32-bit data. Reads and writes of an unmapped address, and
accesses that are not 32-bit aligned, complete with SLVERR (``2``) and change
nothing; other accesses complete with OKAY. Write strobes are honoured byte
by byte. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE (staged)
   * - 0x004
     - TILE
     - RW
     - 0
     - bits 5:0 tile index (staged)
   * - 0x008
     - EPOCH
     - RW
     - 0
     - bits 1:0 epoch (staged)
   * - 0x00C
     - LINES
     - RW
     - 0
     - bits 8:0 active line count, 0 to ``LINES`` (staged; reads back as
       written, larger values are taken as ``LINES``, and APPLIED shows the
       count in use)
   * - 0x010
     - APPLY
     - WO
     - 0
     - writing 1 to bit 0 copies the staged CTRL, TILE, EPOCH and LINES to
       the core; reads 0
   * - 0x014
     - APPLIED
     - RO
     - 0
     - bits 5:0 tile, 9:8 epoch, 24:16 active line count, 31 ENABLE, as the
       core uses them
   * - 0x018
     - STATUS
     - RO
     - 0x11
     - bit 0 idle (no active line, no early entry, no barrier in flight and
       no flit in the pipeline), bit 1 barrier in flight, bit 2 link 0
       ready, bit 3 link 1 ready, bit 4 quiet (no flit in the pipeline or
       the egress queues)
   * - 0x01C
     - ERR_STATUS
     - W1C
     - 0
     - sticky drop and error flags: bit 0 epoch, 1 destination, 2 kind,
       3 line, 4 load on a busy line, 5 passed round, 6 duplicate, 7 barrier
       overrun
   * - 0x020
     - IRQ_ENABLE
     - RW
     - 0
     - bits 7:0 enable of each ERR_STATUS flag onto ``irq``
   * - 0x024
     - DROP_COUNT
     - RO
     - 0
     - dropped flits, both links, saturating at 0xFFFFFFFF
   * - 0x028
     - ACCEPT_COUNT0
     - RO
     - 0
     - flits accepted on link 0 (wraps)
   * - 0x02C
     - ACCEPT_COUNT1
     - RO
     - 0
     - flits accepted on link 1 (wraps)
   * - 0x030
     - PARK_COUNT
     - RO
     - 0
     - flits parked, both links (wraps)
   * - 0x034
     - HOLD_COUNT
     - RO
     - 0
     - flits held, both links, every ``linkN_rx_hold`` pulse including those
       of an epoch change (wraps)
   * - 0x038
     - RESULT_COUNT
     - RO
     - 0
     - result flits sent (wraps)

CTRL, TILE, EPOCH, LINES and IRQ_ENABLE belong to the register domain and are
cleared by a register reset. APPLIED, STATUS, ERR_STATUS and the counters
belong to the core domain and are cleared by a core reset only. The counters
count accepted flits (loads, partials, barrier and credit flits), not drains.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both links name one line in one cycle
     - only the flit whose round is next for the line can be accepted; the
       other is early and is parked, or held when the park port is taken
   * - both links need one bank in one cycle
     - the link in a conflict run is accepted (of two, the one whose run
       began first), else the priority link; the other is parked (partial),
       or held (load or paired partial); the priority passes to the other
       link
   * - an in-order flit finds no egress slot, egress credit or end-to-end
       credit for its sum
     - the flit is accepted; its sum stays in the bank, its line is owed, and
       the sum leaves later in an owed send
   * - both links' sums, or a drain's or owed send's sum, go to one egress
       link
     - every in-order flit is accepted; the sums take that link's free slots
       and credits in order (the drain or owed send, then link 0's, then link
       1's), each the first free slot, a sum waits 0 to 3 cycles, and a sum
       that finds no slot or credit left makes its line owed
   * - both links have a flit to park in one cycle
     - the link in a conflict run parks (of two, the one whose run began
       first), else the priority link; the other flit is held; the priority
       passes to the other link
   * - a drain or an owed send and an incoming flit on one link
     - the drain or owed send takes the pipe; the incoming flit is parked
       (partial), or held (load or paired partial); no drain or owed send
       is decided in a cycle in which at least 4 of either link's responses
       in the 16 cycles before it were holds
   * - a drain or an owed send and an incoming flit of the other link on one
       bank
     - the drain or owed send takes the bank; the incoming flit is parked
       (partial), or held (load or paired partial)
   * - a drain and an owed send can both go
     - the drain goes; at most one of them is decided in a cycle; the owed
       send, picked in the cycle before, is dropped and picked again later
   * - drainable entries on both links whose drains could both be decided
       in the cycle
     - the priority link drains (conflict runs do not apply to drains); the
       priority passes to the other link
   * - drainable entries on both links and a bank or park-port conflict of
       the incoming flits in one cycle
     - both conflicts read the priority of the start of the cycle (the bank
       or park port goes to the link in a conflict run first); the priority
       passes to the other link once
   * - a barrier or credit flit is due on a link with fewer than three egress
       credits free
     - it waits; no owed send is picked on the link, and the link's sums
       make their lines owed until it is placed, except in the cycle of an
       owed send on the link picked before; it is placed at the latest 16
       cycles after it became due while the router meets its credit
       obligation
   * - an owed send whose partner's partial is parked in the engine
     - it leaves as a paired partial (kind 6) and spends no end-to-end
       credit, even when the engine holds one; the parked partial is then
       drainable
   * - a park and a drain in one cycle
     - both happen; a drain never reads the entry being written in that cycle
   * - two drainable entries of one link
     - taken in round-robin order of entry index
   * - an AXI write and read in one cycle
     - both take effect in the same cycle; a read of the register being
       written returns the value from before the write
   * - AXI write address and write data in different cycles
     - the slave waits for both; ``axi_awready`` and ``axi_wready`` are high
       together for one cycle once both are valid, and the slave takes one
       write and one read at a time
   * - ERR_STATUS write-one-to-clear in the cycle that the core sets the flag
     - the flag stays set; the clear acts on one core edge only (for the
       two edges see *Dachstein-ARE specification*, Checks (drop) and Clocks
       and resets)
   * - ``barrier_arrive`` while a barrier is in flight
     - ignored; ERR_STATUS bit 7
   * - a flit in the first cycle after a core reset ends
     - ``linkN_ready`` is low until a configuration with ENABLE is applied,
       so no flit is presented; a flit presented in the first cycle after
       ready rises is decided as usual
   * - an AXI access in the first cycle after a register reset ends
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low during the
       reset; an access presented in the first cycle after the reset ends is
       taken on the next ``reg_clk`` edge and completes normally
   * - an APPLY that changes the epoch while ENABLE stays set, with flits in
       the pipeline
     - the first cycle of the new epoch is the cycle after APPLIED shows it;
       every flit decided in that cycle (presented in the cycle before it)
       is held; the partials, paired partials, results and barrier flits
       decided before it
       leave with the old epoch, and those still in the engine at the change
       carry no credits; a credit flit placed in the
       9 cycles before it has not departed yet and is not sent, its slot
       stays empty (``linkN_tx_valid`` low) and no egress credit is spent on
       it; a barrier in flight that has not completed in the cycle before
       the change ends without ``barrier_done`` (*Dachstein-ARE
       specification*, Starting and changing epochs)
   * - a write to APPLY while the core is in reset
     - lost; the core comes out of reset with nothing applied
   * - the register domain in reset
     - the core ignores APPLY and ERR_STATUS writes; it keeps its applied
       configuration
