Lantaura-SOE interface
======================

This page gives every port of ``soe_top`` and ``soe_lane``, the register
map, the handshakes, and the outcome wherever two requests meet on one
resource. Formats of descriptors, beats and records are in :doc:`spec`.

Top ports
---------

All stream ports are valid/ready channels on clk. A transfer happens on a
rising edge of clk at which valid and ready are both high. A source holds
valid and its payload until the transfer, and ready may fall without a
transfer. Every input is captured by a flip-flop at the pins and every output,
ready included, comes from one. The exception is the ready input of an output
channel (res_desc_ready, res_ready, cmp_ready), which enables the load of that
channel's output register, because a registered ready would halve the rate.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     - south
     - core clock, 850 MHz
   * - rst_n
     - in
     - 1
     - west
     - core reset, active low, asynchronous assertion
   * - opa_desc_valid, opa_desc_ready
     - in, out
     - 1, 1
     - south
     - operand A descriptor handshake
   * - opa_desc
     - in
     - 32
     - south
     - operand A descriptor
   * - opa_valid, opa_ready
     - in, out
     - 1, 1
     - south
     - operand A data handshake
   * - opa_data, opa_last
     - in
     - 256, 1
     - south
     - operand A beat and its container's last-beat flag
   * - opb_desc_valid, opb_desc_ready, opb_desc, opb_valid, opb_ready,
       opb_data, opb_last
     - as A
     - as A
     - south
     - operand B, the same as A
   * - res_desc_valid, res_desc_ready
     - out, in
     - 1, 1
     - south
     - result descriptor handshake
   * - res_desc
     - out
     - 64
     - south
     - result descriptor
   * - res_valid, res_ready
     - out, in
     - 1, 1
     - south
     - result data handshake
   * - res_data, res_last
     - out
     - 256, 1
     - south
     - result beat and last-beat flag
   * - cmp_valid, cmp_ready
     - out, in
     - 1, 1
     - west
     - completion record handshake
   * - cmp_record
     - out
     - 64
     - west
     - completion record
   * - reg_clk
     - in
     - 1
     - west
     - register port clock, 200 MHz, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - west
     - register port reset, active low, asynchronous assertion
   * - reg_req, reg_write
     - in
     - 1, 1
     - west
     - request level, and write (1) or read (0)
   * - reg_addr, reg_wdata
     - in
     - 8, 32
     - west
     - byte address and write data
   * - reg_ack
     - out
     - 1
     - west
     - acknowledge level
   * - reg_rdata
     - out
     - 32
     - west
     - read data, valid while reg_ack is high after a read
   * - scan_en, test_mode
     - in
     - 1, 1
     - west
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 32, 32
     - west
     - scan chains; scan_out is driven by the stitched chains

On an operand stream, a container's beats may be offered before, with or after
its descriptor. A result's descriptor and its beats travel on separate
channels. The descriptor of a result is offered no later than its first beat,
and the descriptors and beats of successive results keep one order. The
consumer may take them in any interleaving. cmp_valid rises only after every
result of its query has been taken on both result channels.

Lane ports
----------

Every lane port is registered inside the lane. The lane's own port budgets
are 60% of the clock period each way.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - clk
     - in
     - 1
     - west
     - core clock
   * - rst_n
     - in
     - 1
     - south
     - core reset from the lane below, synchronous, active low
   * - rst_out_n
     - out
     - 1
     - north
     - rst_n delayed one cycle, to the lane above
   * - lane_id
     - in
     - 3
     - south
     - {column, row}, tied at the top
   * - fwd_in_ctrl, fwd_in_a_data, fwd_in_b_data
     - in
     - 73, 256, 256
     - south
     - forward chain from the column head or the lane below
   * - fwd_out_ctrl, fwd_out_a_data, fwd_out_b_data
     - out
     - 73, 256, 256
     - north
     - forward chain to the lane above
   * - ret_in_ctrl, ret_in_data, ret_in_status
     - in
     - 67, 256, 36
     - north
     - return chain from the lane above
   * - ret_out_ctrl, ret_out_data, ret_out_status
     - out
     - 67, 256, 36
     - south
     - return chain to the lane below or the collector
   * - scan_en, test_mode
     - in
     - 1, 1
     - south
     - as at the top
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - south
     - the lane's four scan chains

The control words are the packed structures ``fwd_ctrl_t`` and
``ret_ctrl_t`` of the design package, and the status word holds three
``lane_status_t`` slots, row 0 in the low bits. The top ties a top-row lane's
return inputs to zero and leaves its forward outputs open.

Register port
-------------

The register port is a four-phase handshake on levels, on reg_clk:

1. The initiator sets reg_write, reg_addr and (for a write) reg_wdata, and
   raises reg_req. It holds all of them stable while reg_req is high.
2. The engine performs the access in the clk domain and raises reg_ack. For a
   read, reg_rdata is valid while reg_ack is high.
3. The initiator lowers reg_req.
4. The engine lowers reg_ack. A new request may be raised after that.

reg_ack rises no sooner than the fifth rising edge of reg_clk at which
reg_req is high, because the request and the acknowledge each pass a
synchronizer.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - R
     - 0x534F4501
     - design identifier
   * - 0x04
     - LANE_ENABLE
     - RW
     - 0x3F
     - bits 5:0, lanes that may take jobs
   * - 0x08
     - STATUS
     - R
     - 0x600
     - bits 5:0 lane busy, bit 8 query open, bits 9 and 10 ingress A and B
       waiting for an open marker after reset
   * - 0x0C
     - QUERIES
     - R
     - 0
     - completion records written
   * - 0x10
     - PAIRS
     - R
     - 0
     - pairs sent to lanes
   * - 0x14
     - PASSES
     - R
     - 0
     - containers passed
   * - 0x18
     - DROPS
     - R
     - 0
     - unpaired containers dropped inside a query (containers discarded
       between queries are not counted)
   * - 0x1C
     - RESULTS
     - R
     - 0
     - result containers returned
   * - 0x20
     - ERRORS
     - R
     - 0
     - completion records with an error flag set
   * - 0x24
     - SCRATCH
     - RW
     - 0
     - no effect on the engine
   * - 0x28
     - CLEAR
     - W
     - n/a
     - writing bit 0 as 1 clears the counters at 0x0C to 0x20, 0x2C and
       0x30; reads 0
   * - 0x2C
     - DESC_LATENCY
     - R
     - 0
     - bits 7:0, the most cycles since the last clear from the acceptance at
       the pins of the later descriptor of a job to the job's first operand
       write in its lane; saturates at 255
   * - 0x30
     - TURNAROUND
     - R
     - 0
     - bits 15:0, the most cycles since the last clear from a lane's first
       operand write to the last beat of its result leaving the lane;
       saturates at 65,535

Counters are 32 bits and wrap. Bits that the table does not list read as 0,
and writes to them have no effect. A read of any other address returns 0, and a
write to it, or to a read-only register, has no effect. Every access is
acknowledged.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - equal keys at both descriptor heads
     - paired in one cycle, both heads move on
   * - a key on one stream and the end of the other
     - the key is unpaired; the end waits
   * - an open marker inside a query
     - taken as the end of that stream, with the descriptor flag; it then
       opens the next query
   * - two jobs ready and one free lane
     - jobs leave in pairing order; the first takes the lane
   * - several free lanes
     - the first free enabled lane after the one that took the previous job
   * - a write to LANE_ENABLE while a job waits
     - the job's lane is chosen with the new value from the cycle after the
       write
   * - results ready in several lanes
     - returned in the order in which their jobs were sent
   * - a counter increment in the same cycle as a CLEAR write
     - the clear wins and the increment is lost
   * - an empty result
     - not returned; the lane is released and the counts leave it out

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset has a minimum low time of 40 ns. The table gives the outcome of a
register transfer that a reset meets in each phase of the handshake. In every
case reg_ack is low within the stated time and stays low until the reset has
ended and a new access has completed.

.. list-table:: Core reset (rst_n) alone
   :header-rows: 1

   * - Phase when rst_n falls
     - Outcome
   * - idle
     - no effect on the register side
   * - 1 (reg_req high, no reg_ack)
     - the access may have happened or not, and a write is undone by the
       reset of the bank. reg_ack stays low until the core is out of reset;
       the request is then served afresh
   * - 2 (reg_ack high)
     - reg_ack falls as rst_n falls, without waiting for a reg_clk edge,
       with reg_req still high. The read data shown before was valid. The
       request is served again after the reset if it is still high
   * - 3 (reg_req low, reg_ack high)
     - reg_ack falls as rst_n falls, without waiting for a reg_clk edge
   * - the first reg_clk cycle after rst_n rises
     - a request raised then is held and served once the core side is out of
       reset, about 6 reg_clk cycles later

.. list-table:: Register reset (reg_rst_n) alone
   :header-rows: 1

   * - Phase when reg_rst_n falls
     - Outcome
   * - any
     - reg_ack falls on the first reg_clk edge. A write that the core side
       had started completes, and one that it had not seen is lost. The bank
       keeps its contents and the streams are not affected
   * - the first reg_clk cycle after reg_rst_n rises
     - a request raised then is served normally

With both resets together every register is at its reset value when both
have ended, and the first request after that is served normally.
