Machair-WGE interface
=====================

This document specifies what is seen at the ports of ``wge_top`` and in its registers. Operands and
gradients move on two AXI4-Stream interfaces clocked by the core clock, which leaves the engine as
``clk_out`` for the neighbours on both streams. Control and status move over a register ring on its
own clock. The figures assume C = 8 tile columns where they depend on C. Timing budgets, reset lengths
and the PLL rules are in the specification.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 13 8 47

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``op_tdata``
     - 256
     - in
     - core
     - west
     - operand beat
   * - ``op_tvalid``
     - 1
     - in
     - core
     - west
     - operand beat valid
   * - ``op_tready``
     - 1
     - out
     - core
     - west
     - engine takes the beat
   * - ``op_tlast``
     - 1
     - in
     - core
     - west
     - last beat of a job
   * - ``op_tuser``
     - 2
     - in
     - core
     - west
     - beat code
   * - ``grad_tdata``
     - 128
     - out
     - core
     - east
     - gradient or next-scale beat
   * - ``grad_tvalid``
     - 1
     - out
     - core
     - east
     - gradient beat valid
   * - ``grad_tready``
     - 1
     - in
     - core
     - east
     - sink takes the beat
   * - ``grad_tlast``
     - 1
     - out
     - core
     - east
     - last next-scale beat of a job
   * - ``grad_tuser``
     - 2
     - out
     - core
     - east
     - beat code
   * - ``ring_clk``
     - 1
     - in
     - clock
     - north
     - ring clock, 100 MHz, asynchronous to the core clock
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``
     - 1
     - in
     - ring
     - north
     - flit valid from the previous node
   * - ``ring_in_data``
     - 16
     - in
     - ring
     - north
     - flit from the previous node
   * - ``ring_out_valid``
     - 1
     - out
     - ring
     - north
     - flit valid to the next node
   * - ``ring_out_data``
     - 16
     - out
     - ring
     - north
     - flit to the next node
   * - ``ref_clk``
     - 1
     - in
     - clock
     - north
     - PLL reference, 50 MHz
   * - ``clk_out``
     - 1
     - out
     - core
     - north
     - core clock after the lock gate, for the operand fabric and the vector unit
   * - ``test_clk``
     - 1
     - in
     - clock
     - north
     - scan shift clock, 100 MHz, used only in test mode
   * - ``rst_n``
     - 1
     - in
     - async
     - north
     - engine reset from the NPU, active low, also resets the stream neighbours
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - test mode, 0 in functional operation
   * - ``scan_en``
     - 1
     - in
     - test
     - south
     - scan shift enable
   * - ``scan_in``
     - 16
     - in
     - test
     - south
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - test
     - south
     - scan chain outputs

"Core" is the gated core clock, "ring" is ``ring_clk`` and "test" is ``test_clk``. The supplies are
``VDD`` and ``VSS`` from the core bump grids and ``VDDA`` from two dedicated bumps. ``test_mode`` may
change only while ``rst_n`` and ``ring_rst_n`` are both asserted.


Operand stream
--------------

A beat is transferred on a core clock edge at which ``op_tvalid`` and ``op_tready`` are both 1.
``op_tuser`` gives the beat's kind.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - ``op_tuser``
     - Beat
     - Contents
   * - 3
     - header
     - ``op_tdata[15:0]`` = K - 1, for K = 1 to 65,536 k-steps. Other bits are reserved, sent as 0 and
       ignored.
   * - 2
     - scales
     - beat b (0 to 5) holds scales 8b to 8b+7, scale 8b+n in ``op_tdata[32n+31:32n]``
   * - 1
     - errors
     - eight 32-bit error words of one tile
   * - 0
     - activations
     - four 64-bit activation words for all tiles

A job is sent as one header beat, six scale beats and R = ceil(K / 64) K-ranges of 96 beats each,
7 + 96 R beats in all (1,543 for K = 1,024). Scales 0 to 31 are s_o of output channels 0 to 31, scales
32 to 32+2C-1 are s_i of input channels 0 to 2C-1, and the rest are unused. ``op_tlast`` is 1 on the
last beat of the job, the 96th beat of its last K-range, and 0 on every other beat. Errors and
activations are signed INT8.

Beat order of a K-range
~~~~~~~~~~~~~~~~~~~~~~~

Every K-range, a tail too, is sent as 16 groups g = 0 to 15 of six beats, in this fixed order::

    E(0,g)  E(1,g)  A(2g)  E(2,g)  E(3,g)  A(2g+1)

The k-steps below count within the K-range. The K-range q of a job covers the job's k-steps 64 q to
64 q + 63.

* Error beat E(t, g) has ``op_tuser`` = 1 and carries row block ob = g div 8 of tile t for the
  k-steps 8 (g mod 8) to 8 (g mod 8) + 7. Word n (``op_tdata[32n+31:32n]``) holds k-step
  8 (g mod 8) + n, and byte r of the word (its bits 8r+7 to 8r) is the error of output channel
  8t + 4 ob + r.
* Activation beat A(a), a = 0 to 31, has ``op_tuser`` = 0 and carries column block ib = a div 16 for
  the k-steps 4 (a mod 16) to 4 (a mod 16) + 3. Word n (``op_tdata[64n+63:64n]``) holds k-step
  4 (a mod 16) + n, and byte c of the word is the activation of input channel C ib + c. Bytes C to 7
  are unused when C is below 8.

In a tail K-range of L k-steps (1 to 63), the k-steps L to 63 are padding. Their bytes may hold any
value and are never used. L follows from K in the header.

As an example, the first group of K-range q carries the following six beats, where E[o][k] and A[i][k]
are indexed by the job's k-step.

.. list-table::
   :header-rows: 1
   :widths: 6 10 8 34 42

   * - Beat
     - Name
     - ``op_tuser``
     - Contents
     - Example bytes
   * - 1
     - E(0,0)
     - 1
     - output channels 0 to 3, k-steps 0 to 7
     - ``[7:0]`` = E[0][64q], ``[15:8]`` = E[1][64q], ``[39:32]`` = E[0][64q+1], ``[255:248]`` =
       E[3][64q+7]
   * - 2
     - E(1,0)
     - 1
     - output channels 8 to 11, k-steps 0 to 7
     - ``[7:0]`` = E[8][64q], ``[255:248]`` = E[11][64q+7]
   * - 3
     - A(0)
     - 0
     - input channels 0 to 7, k-steps 0 to 3
     - ``[7:0]`` = A[0][64q], ``[63:56]`` = A[7][64q], ``[71:64]`` = A[0][64q+1], ``[255:248]`` =
       A[7][64q+3]
   * - 4
     - E(2,0)
     - 1
     - output channels 16 to 19, k-steps 0 to 7
     - ``[7:0]`` = E[16][64q], ``[255:248]`` = E[19][64q+7]
   * - 5
     - E(3,0)
     - 1
     - output channels 24 to 27, k-steps 0 to 7
     - ``[7:0]`` = E[24][64q], ``[255:248]`` = E[27][64q+7]
   * - 6
     - A(1)
     - 0
     - input channels 0 to 7, k-steps 4 to 7
     - ``[7:0]`` = A[0][64q+4], ``[255:248]`` = A[7][64q+7]

Group 1 continues with k-steps 8 to 15. Group 8 starts row block ob1 (output channels 8t+4 to 8t+7)
and column block ib1 (input channels 8 to 15) at k-step 0, and group 15 ends with A(31), which holds
input channels 8 to 15 at k-steps 60 to 63.

Acceptance and framing
~~~~~~~~~~~~~~~~~~~~~~

``op_tready`` is low during every core reset, while the distributor waits for a bank that the tiles
have not yet released, and while the scale beats of a job wait for their scale set (see Requests that
meet). While a bank fills it is also low for part of the time, because the six beats of a group need
eight cycles of SRAM writes. The source needs to follow no pattern beyond the handshake.

After every core reset the engine accepts and discards beats until a header beat, which starts a job.
Discarded beats are not errors. From then on every beat has an expected ``op_tuser`` and ``op_tlast``,
given by the job layout above. A beat whose code or ``op_tlast`` differs from the expected one sets the
sticky ``CORE_STATUS.FRAME_ERROR`` flag and is used as if it carried the expected code and
``op_tlast``. The flag is set when the engine uses the beat, which can be long after its transfer, and
before the job's first gradient beat. The engine does not resynchronize except through a core reset. A job ends after its
counted beats, whatever ``op_tlast`` says.


Gradient stream
---------------

The engine sends a beat by raising ``grad_tvalid``, and then holds the beat until ``grad_tready`` is 1
on a core clock edge. Only ``rst_n`` withdraws an offered beat.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``grad_tuser``
     - ``grad_tlast``
     - Beat
   * - 1
     - 0
     - first gradient beat of a job
   * - 0
     - 0
     - other gradient beats
   * - 2
     - 0
     - next-scale beats 0 to 6
   * - 2
     - 1
     - next-scale beat 7, the last beat of a job

Each job gives 16C gradient beats and then eight next-scale beats, 136 beats at C = 8, and every beat
of job n leaves before the first beat of job n+1. The gradient beats come from the job's last K-range
in its chunk order (ob0, ib0), (ob0, ib1), (ob1, ib0), (ob1, ib1), 4C beats per chunk. Beat n of a
chunk (n = 0 to 4C-1) holds in slot t (``grad_tdata[32t+31:32t]``) the final value of tile t::

    G[8t + 4 ob + n div C][C ib + n mod C]

Next-scale beat m (m = 0 to 7) holds in slot j the next scale of output channel 4m + j. Values and
next scales are FP32 as defined in the specification, section Arithmetic. With C = 8 a job's beats
are:

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Beat
     - ``grad_tuser``
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - 0
     - 1
     - G[0][0]
     - G[8][0]
     - G[16][0]
     - G[24][0]
   * - 1
     - 0
     - G[0][1]
     - G[8][1]
     - G[16][1]
     - G[24][1]
   * - 8
     - 0
     - G[1][0]
     - G[9][0]
     - G[17][0]
     - G[25][0]
   * - 32
     - 0
     - G[0][8]
     - G[8][8]
     - G[16][8]
     - G[24][8]
   * - 64
     - 0
     - G[4][0]
     - G[12][0]
     - G[20][0]
     - G[28][0]
   * - 127
     - 0
     - G[7][15]
     - G[15][15]
     - G[23][15]
     - G[31][15]
   * - 128
     - 2
     - next scale 0
     - next scale 1
     - next scale 2
     - next scale 3
   * - 135
     - 2, last
     - next scale 28
     - next scale 29
     - next scale 30
     - next scale 31

When the sink holds ``grad_tready`` low, the engine stops draining its tiles, the array stops at its
next chunk hand-off, and ``op_tready`` falls once the buffers and banks are full. No value is lost.


Register ring
-------------

The ring is a chain of nodes clocked by ``ring_clk``. A flit is transferred in every ring cycle in
which ``ring_in_valid`` is 1. A packet is three flits in consecutive cycles: a header, then data bits
15:0, then data bits 31:16. The data flits of a read request are sent as 0 and ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Header bits
     - Request
     - Response
   * - 15
     - 0
     - 1
   * - 14
     - 1 write, 0 read
     - copied from the request
   * - 13:8
     - hop count
     - bits 13:10 are 0, bits 9:8 are the status
   * - 7:0
     - register address
     - copied from the request

A request whose hop count is 0 is for this node. It is taken off the ring and answered with a response
packet, whose data is the read data for a read with status 0 and 0 otherwise. A request with a
non-zero hop count leaves with its hop count decremented, and a response passes unchanged, both two
ring cycles after they arrive, flit by flit. The ring master sends a request only after the response
to its previous one has arrived. A packet that reaches the node before it has answered the request it
holds breaks this rule, and the outcome is undefined. The time from a request to its response is not
fixed.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Status
     - Meaning
     - Cause
   * - 0
     - done
     - the access took effect
   * - 1
     - core unavailable
     - a core register was accessed while the core is in reset or its clock is stopped. The access is
       answered at once, without a handshake, and has no effect.
   * - 2
     - no such register
     - the address is not in the register map. The access has no effect.
   * - 3
     - refused
     - a ``PLL_CTRL`` write would have changed ``DIV`` or ``EN`` while the PLL's ``RST`` pin is low.
       The other fields of the write took effect.

For the engine as the first node (hop count 0), writing 0x00110001 to ``PLL_CTRL`` is the flits
0x4001, 0x0001, 0x0011, answered by 0xC001, 0x0000, 0x0000. Reading ``ID`` is 0x0000, 0x0000, 0x0000,
answered by 0x8000, 0x4501, 0x5747. Reading ``JOBS_STARTED`` while the core is in reset is answered by
0x8110, 0x0000, 0x0000.

Registers
~~~~~~~~~

Registers are 32 bits wide. Bits not listed read as 0 and ignore writes. A write to a read-only
register or field is ignored and answered with status 0.

.. list-table::
   :header-rows: 1
   :widths: 8 15 8 10 37 22

   * - Addr
     - Name
     - Clock
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - ring
     - RO
     - [31:0] 0x57474501
     - constant
   * - 0x01
     - ``PLL_CTRL``
     - ring
     - RW
     - [0] ``RST``, [1] ``EN``, [27:16] ``DIV``
     - ``RST`` 1, ``EN`` 0, ``DIV`` 0, by ``rst_n`` only
   * - 0x02
     - ``PLL_STATUS``
     - ring
     - RO
     - [0] ``LOCK`` (synchronized), [1] ``CLOCK_ON`` (lock gate enabled), [2] ``RST_PIN`` (state of the
       PLL's ``RST`` pin)
     - follows the PLL
   * - 0x03
     - ``ENGINE_CTRL``
     - ring
     - RW
     - [0] ``ENGINE_RESET``, holds the core in reset while 1
     - 0, by ``ring_rst_n``
   * - 0x04
     - ``RING_STATUS``
     - ring
     - RO, W1C
     - [0] ``CORE_READY`` (RO, core out of reset with its clock running), [8] ``PLL_REFUSED`` (sticky,
       write 1 to clear)
     - ``PLL_REFUSED`` 0, by ``ring_rst_n``
   * - 0x10
     - ``JOBS_STARTED``
     - core
     - RO
     - [31:0] jobs started since the core reset (every beat used as a header)
     - 0, by any core reset
   * - 0x11
     - ``JOBS_DONE``
     - core
     - RO
     - [31:0] jobs started since the core reset whose last next-scale beat was accepted
     - 0, by any core reset
   * - 0x12
     - ``CORE_STATUS``
     - core
     - RO, W1C
     - [0] ``FRAME_ERROR`` (sticky, write 1 to clear), [1] ``BUSY`` (a job has started and its last
       next-scale beat has not been accepted)
     - 0, by any core reset
   * - 0x13
     - ``SCRATCH``
     - core
     - RW
     - [31:0] scratch
     - 0, by any core reset

The counters wrap at 2^32. Ring registers never wait for the core. A core register is accessed through
a four-phase handshake into the core domain, which the node starts only when ``CORE_READY`` is 1 and
the previous handshake has ended. If the core becomes unavailable during the handshake, the node drops
its request and answers status 1. A core read returns all 32 bits as they stand at the core clock edge that raises the acknowledge,
and the response leaves through the node's output register.

``PLL_CTRL`` follows the rules in the specification, section PLL, including the register stop. A
write that leaves ``DIV`` and ``EN`` unchanged is never refused, so a register stop is a
read-modify-write of ``RST`` alone. In test mode ``PLL_STATUS.RST_PIN`` reads 1 and the ``EN`` pin is
held at 0, whatever ``PLL_CTRL`` holds.


PLL pins
--------

The PLL (``u_pll``, ``npu_pll``) has its signal pins at the west end of its south edge.

.. list-table::
   :header-rows: 1
   :widths: 15 8 77

   * - Pin
     - Dir
     - Connection
   * - ``REF_CLK``
     - in
     - port ``ref_clk``
   * - ``DIV[11:0]``
     - in
     - ``PLL_CTRL.DIV``. The output runs at 50 MHz x DIV, 850 MHz with DIV = 17.
   * - ``EN``
     - in
     - ``PLL_CTRL.EN``, forced to 0 in test mode
   * - ``RST``
     - in
     - ``PLL_CTRL.RST`` after the register-stop sequencing, forced to 1 in test mode and while
       ``rst_n`` is asserted
   * - ``LOCK``
     - out
     - asynchronous lock flag, to the lock qualifier and to ``PLL_STATUS.LOCK`` through synchronizers
   * - ``CLK_OUT``
     - out
     - clock mux, lock gate, then the core tree and ``clk_out``
   * - ``VDDA``
     - supply
     - the analog supply net from two dedicated bumps, pins on M7
   * - ``VSS``
     - supply
     - core ground


Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows. "Free" means that
either order can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Response to a ``RST`` = 1 write and the rise of the ``RST`` pin
     - Free. The response can come before the pin has risen. The master reads ``PLL_STATUS`` until
       ``RST_PIN`` is 1 before it writes ``DIV`` or ``EN``.
   * - A ``PLL_CTRL`` write during a register stop, before the ``RST`` pin has risen
     - A change of ``DIV`` or ``EN`` is refused with status 3, because the pin is still low. ``RST``
       = 0 ends the stop: the pin stays low, the PLL keeps running, and the gate reopens once the
       qualifier has counted 64 PLL cycles of ``LOCK`` again. ``RST`` = 1 changes nothing.
   * - A ``PLL_CTRL`` write that changes ``DIV`` or ``EN`` and writes ``RST`` = 0, while the pin is
       high
     - Accepted. ``DIV`` and ``EN`` change, and the pin falls one ring cycle later. Bring-up therefore writes ``DIV`` and
       ``EN`` with ``RST`` = 1 first and releases ``RST`` with a separate write.
   * - ``rst_n`` during a register stop
     - ``rst_n`` wins. The qualifier is cleared at once, ``PLL_CTRL`` returns to its reset value and
       the stop write is answered with its status.
   * - ``ring_rst_n`` during a register stop
     - The stop completes, because ``PLL_CTRL`` and the pin sequencing are reset by ``rst_n`` only.
   * - A core-register access during a core reset (``rst_n`` or the engine reset bit) or while the
       core clock is stopped
     - Status 1 at once, read data 0, no handshake and no effect. Ring and PLL registers are accessed
       as usual.
   * - A core reset or a clock stop that begins during a core-register access
     - Status 1. Whether a write took effect is free, and after a core reset the register holds its
       reset value in either case.
   * - ``ring_rst_n`` during a core-register access
     - No response. A write takes effect entirely or not at all (free).
   * - ``ring_rst_n`` while ``ENGINE_RESET`` is 1
     - ``ENGINE_RESET`` returns to 0 and the core reset ends.
   * - A new ``FRAME_ERROR`` in the core cycle in which a write clears it
     - The flag stays set.
   * - A read of ``JOBS_STARTED`` or ``JOBS_DONE`` in the core cycle in which the counter changes
     - Either value (free).
   * - The scale packet of job n+2 while job n drains
     - The header of job n+2 is accepted. Its first scale beat waits in the input register, and
       ``op_tready`` falls once that is full, until both lanes have passed the last partial of job n
       through the scale-product stage. Job n's
       values use job n's scales.
   * - A header beat in mid-job
     - ``FRAME_ERROR`` is set and the beat is used as the expected scale, error or activation beat,
       with its data.
   * - A non-header beat where a header is expected, other than after a core reset
     - ``FRAME_ERROR`` is set and the beat is used as a header, with K - 1 = ``op_tdata[15:0]``.
   * - Beats between a core reset and the next header
     - Accepted and discarded, with no ``FRAME_ERROR``.
   * - The engine reset bit while a gradient beat is offered
     - The beat stays offered, with its data, until it is accepted. ``grad_tvalid`` then stays low
       until the reset ends, and the rest of the block is not sent. The next job's first beat carries
       ``grad_tuser`` = 1, and a receiver drops the unfinished block when it sees it.
   * - ``rst_n`` while a gradient beat is offered
     - ``grad_tvalid``, ``grad_tlast`` and ``grad_tuser`` fall to 0 at once and the beat is lost. The
       sink is reset by the same ``rst_n``.
   * - The same gradient word read by both tiles of a lane, one or two cycles apart
     - Free. Each tile's value occupies its own 32-bit half, and each write-back is masked to that half,
       so the two read-add-write sequences do not interact at any distance. A read that meets a write
       to the other half of the same word uses only its own half.
   * - Drains of both tiles of a lane at the arbiter
     - Fixed order, the even tile first in every chunk.
