Configuration unit and clock crossing
=====================================

``fec_apb_regs`` is the APB4 slave of the encoder and the only unit with
logic in both clock domains. The staging set, LINK_STATUS and the memory
access registers sit in the ``apb_clk`` domain and answer at once. CTRL,
STATUS, ERROR, COMMIT, the committed set and the memory access port sit in
the ``core_clk`` domain, and every access to them crosses the clock boundary
as held data qualified by a request level, with an acknowledge level coming
back the same way. The unit also holds the reset synchronizers of both
domains and gives the synchronized core reset and the core's copy of
``presetn`` to the rest of the top.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - domain
     - content
   * - ``fec_apb_regs``
     - both
     - reset synchronizers, request and acknowledge synchronizers
   * - ``fec_apb_slave``
     - ``apb_clk``
     - APB transfer sequence, address decode, staging set, memory access
       registers, held request
   * - ``fec_config_check``
     - ``apb_clk``
     - validity check of the staging set for COMMIT
   * - ``fec_config_core``
     - ``core_clk``
     - request execution, CTRL, ERROR, committed set, memory access port,
       held answer
   * - ``fec_config_register``, ``fec_config_hold``
     - either
     - clock-gated registers with and without reset
   * - ``fec_config_pkg``
     - 
     - request codes and the layout of the held request

Wide registers are loaded through ``fec_clock_gate`` instead of an enable
multiplexer, with ``scan_en`` on the test enable. A gate of a register with a
reset is also open while that reset is asserted. This has no effect in
silicon, but a simulation that starts with the reset net already low sees no
falling edge, and the registers behind the gate would otherwise keep their
random start state.

Ports
-----

The core-side signals (``cfg_*``, ``seq_*``, ``ing_error_*``) are those of the
unit interfaces page, section Configuration. The unit adds these:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``pclk``
     - in
     - core clock and APB clock
   * - ``rst_n``
     - in
     - the core reset as it arrives at the top's pin, not yet synchronized
   * - ``presetn``
     - in
     - the APB reset pin
   * - ``test_mode``
     - in
     - bypasses all four reset synchronizers
   * - ``scan_en``
     - in
     - test enable of the clock gates
   * - ``core_rst_n``
     - out
     - synchronized core reset for every other unit of the top (asserted and
       released at the third ``clk`` edge after ``rst_n`` falls or rises)
   * - ``core_rst_n_next``
     - out
     - the value ``core_rst_n`` takes at the next ``clk`` edge, for the
       stream ports and the slices' reset register
   * - ``link_rst_n``
     - out
     - ``presetn`` synchronized to ``clk``, the reset of the ingress flag that
       tells whether the input is inside a block
   * - ``s_apb_*``
     - 
     - as in the interface specification; ``s_apb_pprot`` and
       ``s_apb_paddr[1:0]`` are not used

APB transfers
-------------

The slave decodes a transfer in its setup phase. A local register, or a
transfer that fails a check that needs no core state, completes in the next
cycle with PREADY high, so the master sees no wait state. PREADY, PSLVERR and
PRDATA come from registers.

An access to a core register goes through one more cycle in which the slave
looks at the synchronized core reset flag. If the core is in reset, the
transfer ends there with PSLVERR. A COMMIT access that is not a commit (a read,
or a write with COMMIT = 0) also ends there, without error. Otherwise the
slave waits until the previous handshake has ended, then loads the held
request and raises ``request``.

The request carries one of eight codes: CTRL write and read, STATUS read,
ERROR write and read, commit, memory write and memory read. A commit holds the
whole staging set with SBN_START and SBN_LOAD (166 bits). The other requests
use the low 75 bits of the same register for SELECT, WORD, MEM_WDATA_HI and
the write data.

Handshake
~~~~~~~~~

The handshake is four-phase. A reset can only lower ``request`` or
``acknowledge``, and neither a falling request nor a falling acknowledge means
anything on its own, so no reset of one domain can start an access in the
other domain or answer one. A two-phase toggle would turn a reset into a
request. The cost is a return-to-zero phase of about three ``pclk`` cycles,
which overlaps with the next APB setup.

The table shows a CTRL write. P is a ``pclk`` edge and C a ``clk`` edge,
counted from the edge that ends the setup phase.

.. list-table::
   :header-rows: 1

   * - edge
     - domain
     - what happens
   * - P0
     - APB
     - setup phase decoded, the slave moves to the issue step
   * - P1
     - APB
     - core not in reset and handshake idle: held request loaded, ``request``
       rises
   * - C1, C2
     - core
     - ``request`` passes the two flops of ``u_request_sync``
   * - C3
     - core
     - request taken: CTRL written, answer loaded, ``acknowledge`` rises
   * - P2 to P4
     - APB
     - ``acknowledge`` passes the two flops of ``u_acknowledge_sync``
   * - P4 or P5
     - APB
     - answer taken into PRDATA and PSLVERR, PREADY high in the next cycle,
       ``request`` falls
   * - 2 or 3 C later
     - core
     - ``request_sync`` low: ``acknowledge`` falls, the core is idle again
   * - 2 or 3 P later
     - APB
     - ``acknowledge_sync`` low: the next request may rise

A CTRL, STATUS or ERROR access therefore takes about 6 to 7 ``pclk`` cycles
from setup to completion. A commit and a memory write take one ``clk`` cycle
more, and a memory read three more, because the answer waits for the read
data.

The core takes a request in a cycle where it is idle, ``request_sync`` is
high and its copy of ``presetn`` shows the APB domain running. Every register
that loads held data is also enabled by ``request_sync`` in that same cycle.

.. list-table::
   :header-rows: 1

   * - request
     - taken at edge t
     - acknowledge rises
   * - CTRL write
     - ENABLE and PROGRAM_READY written, ``cfg_resync`` high in the next
       cycle if ENABLE and RESYNC are both 1
     - t
   * - CTRL, STATUS, ERROR read
     - value captured into the answer
     - t
   * - ERROR write
     - bits cleared, a new error in the same cycle stays set
     - t
   * - commit
     - ``cfg_commit`` high in the next cycle, ``cfg_params``,
       ``cfg_sbn_start``, ``cfg_committed`` and ``cfg_sbn_load`` loaded at
       t+1, so the set is new from the cycle after the pulse
     - t+1
   * - memory write
     - refused if ``seq_busy`` or ``seq_block_start``; else ``cfg_mem_en``
       high in the next cycle and PROGRAM_READY cleared
     - t+1, after the write
   * - memory read
     - refused as above; else ``cfg_mem_en`` high in the next cycle, read
       data captured at t+3
     - t+3

A refused memory access sets the error bit of the answer, and the slave ends
the transfer with PSLVERR. WORD is incremented, MEM_WDATA_LO is updated and
MEM_RDATA_HI is loaded only when the answer has no error. MEM_RDATA_HI of a
table memory word reads 0 whatever the top drives on ``cfg_mem_rdata[63:32]``.

Choices where the interface is silent
-------------------------------------

* A read of COMMIT returns 0 without error. Like every COMMIT access it fails
  while the core is in reset.
* A block takes the SBN state of the cycle of its first beat, and
  ``seq_sbn_taken`` reports in the next cycle whether that state held a load.
  A commit with SBN_LOAD that lands in either cycle stays pending for the next
  block.
* The copy of ``presetn`` clears COMMITTED and a pending SBN_LOAD, but the
  values of the committed set stay. A block whose first beat is accepted in
  the cycle before they clear takes them, and no block starts after that
  before the next commit. ``rst_n`` clears the values too.
* ``cfg_armed_next`` gives the next cycle's ENABLE, PROGRAM_READY and
  COMMITTED, and the ingress lowers ``s_axis_tready`` on the edge at which any
  of them clears. A first beat is therefore only accepted from an armed state,
  and a memory write, which is refused while the encoder could arm, never
  changes the program of a block that starts.
* When the core reset is seen while a core access is waiting, the access ends
  with PSLVERR even if the acknowledge arrives in the same cycle. A memory
  write that ends this way may have been done, and WORD is not incremented,
  so firmware repeats the same word.

Resets
------

The unit has four reset synchronizers (``fec_reset_sync``), all bypassed in
``test_mode``.

.. list-table::
   :header-rows: 1

   * - instance
     - input
     - clock
     - output used for
   * - ``u_apb_reset_sync``
     - ``presetn``
     - ``pclk``
     - reset of the APB domain of this unit
   * - ``u_core_reset_sync``
     - ``rst_n``
     - ``clk``
     - ``core_rst_n``, reset of the core domain of the whole top, and
       ``core_rst_n_next``, which clears the stream ports and loads the
       slices' reset register
   * - ``u_core_reset_to_apb``
     - ``rst_n``
     - ``pclk``
     - LINK_STATUS.CORE_IN_RESET, the core reset flag, and the reset of the
       ``request`` register
   * - ``u_apb_reset_to_core``
     - ``presetn``
     - ``clk``
     - the core's copy of ``presetn``, and ``link_rst_n``

``u_core_reset_sync`` samples ``rst_n`` for assertion as well. Two stages
synchronize it and a third register drives ``core_rst_n``, so the core enters
reset at the third ``clk`` edge after ``rst_n`` falls. The second stage's
output, ``core_rst_n_next``, is the value that register takes at the next edge.
The ingress and the egress clear the stream ports from it, and the slices'
reset register loads it, so the ports close and the slices enter reset on the
core's edge.

The other three chains assert asynchronously, so their outputs change at any time. Where
an output steers a decision (the core reset flag in the slave, the copy of
``presetn`` in the core), it is sampled by one more register first, so that
every register of the domain sees the same value in a cycle. LINK_STATUS, the
reset of ``request`` and ``link_rst_n`` use the chain directly.

``link_rst_n`` crosses no clock boundary. It is the output of
``u_apb_reset_to_core``, which asserts asynchronously and is released on a
``clk`` edge, so the ingress flag behind it is an ordinary ``clk`` register
with a synchronized reset, timed for recovery and removal like any other. The
sampled copy cannot serve here, because ``core_rst_n`` resets it and the flag
must outlive a core reset. In ``test_mode`` it follows ``presetn`` through the
bypass of the chain.

``presetn`` alone clears the APB domain at once and drops ``request``. The held
request has no reset and keeps its value. The core's copy of ``presetn`` is
low one ``clk`` edge after ``presetn`` falls. From then on the core takes no
request and clears ENABLE, PROGRAM_READY, COMMITTED and a pending SBN_LOAD.
``link_rst_n`` clears the ingress flag at once. A request that the core took
before that edge is carried out with the held data that firmware wrote.
ERROR, the memories and the block in progress are not touched.

``rst_n`` alone clears the core domain at the third ``clk`` edge after it
falls, which drops ``acknowledge`` and ``cfg_mem_en``. ``core_rst_n`` falls
just after that edge, so the memories sample the write enable low from the
next edge on, and a memory write is done whole at or before the entry edge,
or not at all. The address and data registers of the memory port have no
reset, so the reset can only drop the write enable and never moves a write to
another word. The core reset chain on ``pclk`` clears ``request`` at once, so
a request that was waiting can never be taken after the core leaves reset.
The flag is sampled at the next ``pclk`` edge, and at the edge after that the
slave ends a waiting access with PSLVERR.

The reset of ``request`` is the AND of the two ``pclk`` chains. Both only rise
on a ``pclk`` edge and only fall asynchronously, so the AND cannot pulse when
both change on one edge.

Reset lengths
~~~~~~~~~~~~~

The interface specification asks for 8 periods of each clock. That is enough
for this unit, which needs the following.

* ``presetn``. Every APB register clears asynchronously, and the core's copy
  is low for at least two ``clk`` edges after ``presetn`` rises, so it is
  always sampled. What needs time is the handshake. A request that the core
  took just before ``presetn`` can raise ``acknowledge`` up to three ``clk``
  cycles later (a memory read), and ``acknowledge`` falls in the cycle after
  the core sees ``request`` low, which is at most three edges after
  ``presetn`` falls. With one cycle for metastability, ``acknowledge`` is low
  6 ``clk`` periods after ``presetn`` falls. It must be low before the
  slave's acknowledge synchronizer leaves reset, or a new request would take
  the old answer. 6 ``clk`` periods is 51 ns in functional mode and 300 ns in
  scan shift, below the 160 ns and 400 ns of the interface specification.
* ``rst_n``. ``request`` is cleared asynchronously, and the flag chain stays
  low until two ``pclk`` edges after ``rst_n`` rises, so the slave sees a core
  reset of any length. The core, the slices and the stream ports' registers
  clear at the third ``clk`` edge of the reset, together with an
  ``acknowledge`` that the core raised before that edge. Any reset of the
  minimum length has those three edges.

After ``presetn`` rises, the slave decodes a transfer from the third ``pclk``
edge on, and the core's copy of ``presetn`` is released at the third ``clk``
edge. After ``rst_n`` rises, ``core_rst_n`` is released at the third ``clk``
edge, and a request level already present would be taken at the sixth. On the
APB side CORE_IN_RESET clears at the second ``pclk`` edge and the flag used
for decisions at the third, so an access to a core register that reaches its
issue step before that ends with PSLVERR. Firmware waits for
LINK_STATUS.CORE_IN_RESET = 0 after a core reset.

Clock crossings
---------------

Every signal between the two clocks, by instance path in the RTL:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``u_apb.request``
     - ``pclk``
     - ``clk``
     - synchronizer ``u_request_sync``
   * - ``u_apb.u_held_request`` (code, staging set, memory fields)
     - ``pclk``
     - ``clk``
     - held data qualified by ``u_request_sync``. Loaded only as
       ``request`` rises and stable until ``acknowledge_sync`` has fallen
       again. Read in the core by the state, ``cfg_*``, ``u_committed``,
       ``u_access`` and ``u_answer`` registers of ``u_core``
   * - ``u_core.acknowledge``
     - ``clk``
     - ``pclk``
     - synchronizer ``u_acknowledge_sync``
   * - ``u_core.u_answer`` (error bit, 64 data bits)
     - ``clk``
     - ``pclk``
     - held data qualified by ``u_acknowledge_sync``. Loaded before
       ``acknowledge`` rises and stable until it falls. Read by
       ``u_apb.s_apb_prdata``, ``u_apb.s_apb_pslverr`` and
       ``u_apb.u_mem_rdata_hi``
   * - ``presetn``
     - pin
     - ``pclk``, ``clk``
     - reset, chains ``u_apb_reset_sync`` and ``u_apb_reset_to_core``
   * - ``rst_n``
     - pin
     - ``clk``, ``pclk``
     - reset, chains ``u_core_reset_sync`` and ``u_core_reset_to_apb``
   * - ``test_mode``
     - pin
     - both
     - static; in test mode the raw resets reach the registers through the
       bypass of each chain
   * - ``scan_en``
     - pin
     - both
     - static in functional mode, test enable of the clock gates

The held data paths need a ``set_max_delay`` below the synchronizer latency.
The core loads held data at the earliest one ``clk`` edge after
``request_sync`` rises, which is at least two ``clk`` periods (17 ns) after
``request`` rises, and the slave takes the answer at least two ``pclk``
periods (40 ns) after ``acknowledge`` rises. The 8.5 ns bound of the plan
leaves margin on both.

Assertions
----------

The RTL holds three assertions: the held request is loaded only while the
handshake is idle, PREADY is high only in an access phase, and the answer is
loaded only while ``acknowledge`` is low.
