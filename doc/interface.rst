Colusa-RC interface
===================

This is what the block shows at its ports and registers. The arithmetic behind
the values is in :doc:`plan`. All ports except the APB group and ``pclk``
belong to ``clk``. A valid/ready port transfers on a rising edge where both are
high, and a sender may take back an offer that has not been taken. A figure of
N cycles after an event counts rising edges of ``clk``: an output that changes
N cycles after a transfer at edge E changes at edge E + N. Every output comes
from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``res_valid``, ``res_ready``
     - in, out
     - 1, 1
     - residual handshake
   * - ``res_data``
     - in
     - 88
     - eight 11-bit samples, sample i in bits ``11i + 10`` to ``11i``
   * - ``res_first``
     - in
     - 1
     - first beat of a block; ``res_hdr`` is read on this beat only
   * - ``res_hdr``
     - in
     - 41
     - block header
   * - ``ctx_valid``, ``ctx_ready``
     - in, out
     - 1, 1
     - context handshake
   * - ``ctx_data``
     - in
     - 32
     - one context word
   * - ``ctx_last``
     - in
     - 1
     - last word of a set
   * - ``lvl_valid``, ``lvl_ready``
     - out, in
     - 1, 1
     - level handshake
   * - ``lvl_data``
     - out
     - 128
     - eight 16-bit coded values, value i in bits ``16i + 15`` to ``16i``
   * - ``lvl_first``
     - out
     - 1
     - first beat of a block
   * - ``lvl_tag``
     - out
     - 12
     - block tag, winning lane and component, constant over a block
   * - ``cost_valid``
     - out
     - 1
     - cost beat; mode decision always accepts
   * - ``cost_data``
     - out
     - 96
     - one candidate's figures
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB controls
   * - ``apb_addr``
     - in
     - 12
     - byte address
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32 each
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - APB response
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - shift enable, test mode; both 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Residual input
--------------

A block of W x H samples is ``W * H / 8`` beats in raster order: beat b holds
raster samples 8b to 8b + 7. A beat of a block of width 4 therefore holds two
rows. ``res_first`` marks the block's first beat, and the header is read only
then.

.. list-table:: ``res_hdr``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - width
     - 0: 4, 1: 8, 2: 16, 3: 32
   * - 3:2
     - height
     - as width
   * - 5:4
     - component
     - 0 Y, 1 Cb, 2 Cr; carried to ``lvl_tag``
   * - 11:6
     - qp
     - 0 to 63
   * - 31:12
     - lambda
     - unsigned, units of 1/16
   * - 39:32
     - tag
     - the block's candidate tag
   * - 40
     - new_ctx
     - a context set follows for this block

A beat with ``res_first`` high always starts a block. If the previous block was
not complete, its beats are discarded and it gives no cost or level beats. A
beat with ``res_first`` low that does not belong to a started block is
discarded.

``res_ready`` is low during reset, after ``rst_n`` until the first
configuration word has arrived from the registers, and while both residual
banks hold blocks that have not been read. A bank is read only once its block
is complete, and is free again the cycle after its last read.

Context load
------------

.. list-table:: ``ctx_data``
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - tag of the block that the set is for
   * - 23:20
     - 0
   * - 19:16
     - context index, 0 to 14
   * - 15
     - 0
   * - 14:0
     - p1, probability of a 1 in units of 2^-15

``ctx_ready`` is high only while a block that asked for new contexts waits for
its set. It rises 2 cycles after the table builder takes the block, which is 4
cycles after the block's first beat at the earliest and later while the table
of the block ahead is built (:doc:`plan`, Tables and context sets), and stays
high until the last word of its set is taken. The rules for discarding words and sets are in :doc:`plan`.
``ctx_last`` must be high on the word with index 14 and on no other.
``ctx_ready`` is low in the cycle after each word is taken, because the
inputs are registered before the index is decoded, so a set takes at least 30
cycles.

.. list-table:: Contexts
   :header-rows: 1

   * - index
     - bin
   * - 0 to 2
     - significance, by the number of significant neighbours
   * - 3 to 5
     - sign in TS, by the neighbours' signs
   * - 6 to 8
     - sign in BDPCM
   * - 9 to 11
     - greater than 1 in TS, by the number of significant neighbours
   * - 12
     - greater than 1 in BDPCM
   * - 13
     - parity
   * - 14
     - greater than 3

Level output
------------

A block's coded values leave in decision order (:doc:`plan`, Level order),
eight to a beat, ``W * H / 8`` beats, with ``lvl_first`` on the first.
``lvl_valid`` stays high while ``lvl_ready`` is low, and the beat and its
sideband do not change until they are taken. Once a block's first beat is
offered, ``lvl_valid`` stays high until its last beat is taken, so a block's
beats leave on consecutive cycles while ``lvl_ready`` is high. While
``lvl_valid`` is low, ``lvl_data``, ``lvl_first`` and ``lvl_tag`` hold their
last values, and change only with a new beat or at the edge where a reset
takes effect.

.. list-table:: ``lvl_tag``
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - block tag
   * - 9:8
     - winning lane: 0 TS, 1 horizontal BDPCM, 2 vertical BDPCM
   * - 11:10
     - component

Cost output
-----------

Three beats a block, on consecutive cycles, in the order TS, horizontal,
vertical, and before the block's first level beat.

.. list-table:: ``cost_data``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - distortion sum ``Dsum``
   * - 63:32
     - rate sum ``Rsum``, in 1/32 bit
   * - 71:64
     - block tag
   * - 73:72
     - lane: 0 TS, 1 horizontal, 2 vertical
   * - 74
     - lane enabled for this block
   * - 75
     - this lane won the block
   * - 95:76
     - 0

A disabled lane reports ``Dsum = 0`` and ``Rsum = 0``. Between beats
``cost_data`` holds the last beat, and it clears at the edge where ``rst_n``
takes effect.

Registers
---------

APB3 without wait states: ``apb_ready`` is high in every access phase, and
``apb_rdata`` and ``apb_slverr`` are valid with it. Writes take effect at the
end of the access phase. Addresses not listed read 0 and complete with
``apb_slverr``, and writes to them are ignored. A write to a read-only register
is ignored and completes with ``apb_slverr``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ID
     - RO
     - 31:0 = 0x5243_0001
     - 0x5243_0001
   * - 0x004
     - LANE_CTRL
     - RW
     - 2:0 lane enables (bit 0 TS, 1 horizontal, 2 vertical); 5:4 forced winner
       (0 none, 1 TS, 2 horizontal, 3 vertical)
     - 0x0000_0007
   * - 0x008
     - QP_OVERRIDE
     - RW
     - 31 enable; 5:0 QP used in place of the header's
     - 0
   * - 0x00C
     - LAMBDA_OVERRIDE
     - RW
     - 31 enable; 19:0 lambda used in place of the header's
     - 0
   * - 0x010
     - STATUS
     - RO
     - 0 the core holds the current configuration; 1 the ``clk`` domain is in
       reset, or left it less than 64 ``clk`` cycles ago
     - 0x0000_0000
   * - 0x014
     - BLOCK_COUNT
     - RO
     - 31:0 blocks whose cost beats have been sent since ``rst_n``, modulo 2^32
     - 0

Unused bits read 0, and ``apb_rdata`` is 0 on writes. An address that is not a
multiple of 4 is unmapped. Every write to LANE_CTRL, QP_OVERRIDE or
LAMBDA_OVERRIDE sends the word again, also one that leaves it unchanged. STATUS
bit 0 reads 1 within 10 ``pclk`` cycles after the last such write at the
``func`` clocks, and within 10 ``pclk`` cycles plus 9 ``clk`` cycles at any
``pclk`` period of 1 to 15 ``clk`` periods.

STATUS bit 1 reaches ``pclk`` through a synchronizer, so it follows the ``clk``
domain up to 4 ``pclk`` cycles late, and it reads 0 from ``presetn`` until
then. A BLOCK_COUNT read completes with ``apb_slverr`` and reads 0 exactly when
bit 1 reads 1.

BLOCK_COUNT is sent from ``clk`` as a whole word. It is never ahead of the cost
port, and it includes a block within 5 ``pclk`` cycles of the block's last cost
beat when the count last changed at least 15 ``pclk`` cycles before that beat.
This holds at the ``func`` clocks. With a ``pclk`` period of 1 to 15 ``clk``
periods, the 5 ``pclk`` cycles count from 10 ``clk`` cycles after the beat.
``presetn`` does not clear the count. A read in the first 4 ``pclk`` cycles
after ``presetn`` ends may read 0, and later reads give the count since
``rst_n``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write while a block runs
     - The block keeps the configuration that was in force in ``clk`` when
       its first beat was taken, also while that beat waits for a free bank.
       The new word is used from the first block whose first beat comes after
       it has arrived in ``clk``.
   * - Several writes before the word arrives
     - Only the last complete word is used; earlier ones may never reach the
       core.
   * - Context set while a table is in use
     - The set goes to the idle half of the table; ``ctx_ready`` is low unless
       a block waits for a set.
   * - Two blocks asking for sets
     - Sets are taken in block order; each must carry its block's tag.
   * - ``lvl_ready`` low
     - ``lvl_valid`` and the beat hold. Levels are never dropped; the pipeline
       stops, and ``res_ready`` falls once both banks are full.
   * - ``res_first`` inside a block
     - The partial block is dropped and the new block starts with this beat.
   * - First cycle after ``rst_n`` ends
     - No port transfers until ``res_ready`` or ``ctx_ready`` rises, and
       ``res_ready`` rises only after the configuration has arrived.
   * - First cycle after ``presetn`` ends
     - An access phase that the reset held is completed: ``apb_ready`` rises
       at the edge where the reset ends.
