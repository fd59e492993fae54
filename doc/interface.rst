============================
Arabis-RNG interface
============================

This is what the MAC, the FFT and software see of ``arabis_rng``: its ports,
its APB registers, and the outcome wherever two requests can meet on one
address or resource. The function behind the ports is in the block
specification.


Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Use
   * - ``clk_root``
     - in
     - 1
     - south
     -
     -
     - 1,125 MHz master clock from the chip DSP PLL
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     -
     - reset of the DSP domains, active low
   * - ``scan_clk``
     - in
     - 1
     - south
     -
     -
     - 100 MHz scan clock
   * - ``scan_mode``
     - in
     - 1
     - south
     - static
     -
     - selects ``scan_clk`` for every domain
   * - ``scan_en``
     - in
     - 1
     - south
     - ``scan_clk``
     - 2.0 ns
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - south
     - ``scan_clk``
     - 2.0 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - ``scan_clk``
     - 2.0 ns
     - chain outputs
   * - ``qphase_in``
     - in
     - 1
     - west
     - ``clk_root``
     - 0.30 ns
     - FFT quarter phase strobe
   * - ``in_valid``
     - in
     - 1
     - west
     - ``clk_quarter``
     - 1.6 ns
     - a group is present
   * - ``in_i``, ``in_q``
     - in
     - 64, 64
     - west
     - ``clk_quarter``
     - 1.6 ns
     - four subcarriers, lane 0 in bits 15:0
   * - ``in_index``
     - in
     - 12
     - west
     - ``clk_quarter``
     - 1.6 ns
     - subcarrier of lane 0, a multiple of 4
   * - ``in_channel``
     - in
     - 3
     - west
     - ``clk_quarter``
     - 1.6 ns
     - OFDMA channel, 0 to 6
   * - ``in_symbol``
     - in
     - 8
     - west
     - ``clk_quarter``
     - 1.6 ns
     - symbol number within the MAP
   * - ``in_map_start``
     - in
     - 1
     - west
     - ``clk_quarter``
     - 1.6 ns
     - first group of a MAP
   * - ``qphase_out``
     - out
     - 1
     - east
     - ``clk_root``
     - 0.30 ns
     - our quarter phase strobe
   * - ``rec_valid``
     - out
     - 1
     - east
     - ``clk_quarter``
     - 1.78 ns
     - a record is present
   * - ``rec_data``
     - out
     - 64
     - east
     - ``clk_quarter``
     - 1.78 ns
     - detection or search record
   * - ``tap_valid``
     - out
     - 1
     - east
     - ``clk_quarter``
     - 1.78 ns
     - a tap beat is present
   * - ``tap_data``
     - out
     - 128
     - east
     - ``clk_quarter``
     - 1.78 ns
     - four taps, lowest subcarrier in bits 31:0
   * - ``tap_last``
     - out
     - 1
     - east
     - ``clk_quarter``
     - 1.78 ns
     - last beat of a probe
   * - ``tap_ready``
     - in
     - 1
     - east
     - ``clk_quarter``
     - 1.78 ns
     - the MAC takes the beat
   * - ``pclk``
     - in
     - 1
     - north
     -
     -
     - 100 MHz APB clock (period 9.5 to 10.5 ns), asynchronous to the rest
   * - ``presetn``
     - in
     - 1
     - north
     - asynchronous
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - ``pclk``
     - 4.0 ns
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - ``pclk``
     - 4.0 ns
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - ``pclk``
     - 4.0 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - ``pclk``
     - 4.0 ns
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - north
     - ``pclk``
     - 4.0 ns
     - end of the access
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - ``pclk``
     - 4.0 ns
     - the access failed, valid with ``apb_pready``

The budgets of the ``clk_quarter`` ports count from the mean arrival of
``clk_quarter`` at the port registers. The FFT and the MAC take their
``clk_quarter`` from the same root in phase, and ``qphase_in`` and
``qphase_out`` carry that phase between them and the block.


APB access
==========

The slave follows APB with wait states. An access starts with ``apb_psel``
high and ``apb_penable`` low, and ends in the first cycle with ``apb_penable``
and ``apb_pready`` both high. ``apb_prdata`` and ``apb_pslverr`` are valid in
that cycle. An access to a register of the ``pclk`` domain ends in its second
cycle. So does an access to the DSP domains that starts while ``DSP_STATUS``
shows them in reset, because the ``pclk`` side refuses it without crossing.
Any other access crosses to ``clk_quarter`` and back and ends within 12
``pclk`` cycles in ``func``. A write that ends with ``apb_pslverr`` changes nothing,
and a read that ends with it returns 0. The one exception is a write in flight
when ``rst_n`` asserts: if it had already reached the DSP side, it may have
landed in a slot or result table (which reset does not clear) although the
access ends with ``apb_pslverr``.

An access ends with ``apb_pslverr`` when:

* the address is not in the map below,
* it writes a read-only register or the current slot table,
* it writes the next slot table while ``CONTROL.COMMIT`` is set,
* it addresses the DSP domains (anything above ``0x004``) while they are in
  reset, or ``rst_n`` asserts while it is in flight and before its answer
  has come back to the ``pclk`` side.


Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - ``ID``
     - RO, ``pclk``
     - ``0x41524E02``
     - bits 31:8 block identifier ``0x41524E`` ("ARN"), bits 7:0 revision
       (1 for version 1.0, 2 for revision 1.1)
   * - ``0x004``
     - ``DSP_STATUS``
     - RO, ``pclk``
     - 1
     - bit 0: DSP domains in reset
   * - ``0x010``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``COMMIT``: write 1 to commit the next table, reads 1 until the
       swap. Writing 0 has no effect. Bits 31:1 read 0.
   * - ``0x014``
     - ``THRESHOLD``
     - RW
     - ``0x0000FF00``
     - bits 15:0, signed detection threshold in units of ``L``; bits 31:16
       read 0
   * - ``0x018``
     - ``STATUS``
     - RO
     - 0
     - bit 0 current table valid, bit 1 commit pending, bits 3:2 store state
       (0 idle, 1 averaging, 2 searching), bits 8:4 probes in the list
   * - ``0x01C``
     - ``BUSY_COUNT``
     - RO, write clears
     - 0
     - probe slots not stored because the store was searching, bits 15:0,
       saturating at ``0xFFFF``
   * - ``0x020``
     - ``FULL_COUNT``
     - RO, write clears
     - 0
     - probe slots not stored because the list or the space was full, bits
       15:0, saturating
   * - ``0x024``
     - ``ABORT_COUNT``
     - RO, write clears
     - 0
     - stored probes discarded at ``in_map_start``, bits 15:0, saturating
   * - ``0x100`` to ``0x1FC``
     - ``NEXT_TABLE[0..63]``
     - RW
     - not reset
     - word ``i`` of the next slot table at ``0x100 + 4i``, bits 27:0
   * - ``0x200`` to ``0x2FC``
     - ``CURRENT_TABLE[0..63]``
     - RO
     - not reset
     - word ``i`` of the current slot table
   * - ``0x800`` to ``0xFFC``
     - ``RESULT[0..511]``
     - RW
     - not reset
     - latest result of modem ``m`` at ``0x800 + 4m``

A read leaves a counter unchanged. A write clears it, whatever the data,
and ends without ``apb_pslverr``. The clear takes effect on the DSP
side before the access ends, so a read that follows returns only the events
counted after the clear. Bits 31:16 of a counter read 0. Up to version 1.0
the three counters were read-only, a write to them ended with
``apb_pslverr``, and ``ID`` read ``0x41524E01``.

Table words, records, results and taps have the formats given in the block
specification.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A ``CONTROL.COMMIT`` write takes effect in the same ``clk_quarter``
       cycle as a group with ``in_map_start``
     - No swap at that group. The commit stays pending and the tables swap at
       the next ``in_map_start``.
   * - A write to ``NEXT_TABLE`` while the commit is pending
     - Refused with ``apb_pslverr``. The table is unchanged.
   * - A write to ``NEXT_TABLE`` that reaches the table in the cycle of a swap
     - The commit bit is set, so the write is refused. A write that reaches the
       table before the commit goes to the table that becomes current.
   * - A read of ``CURRENT_TABLE`` while ingress reads the same macro
     - Ingress goes first. The read waits for a free cycle and returns the
       stored word.
   * - An APB access to ``RESULT`` in the cycle in which egress writes a
       result into the same bank
     - Egress goes first and the access waits one cycle. A read of the word
       being written returns the new value. An APB write to a modem whose
       record leaves in the same cycle lands after it.
   * - A detection record and a search record ready in one ``clk_quarter``
       cycle
     - The detection record goes out and the search record waits for the next
       free cycle.
   * - A write to ``BUSY_COUNT``, ``FULL_COUNT`` or ``ABORT_COUNT`` takes
       effect in the same ``clk_quarter`` cycle as an event that the counter
       counts
     - The event is kept. After the clear, ``BUSY_COUNT`` and ``FULL_COUNT``
       read 1, and ``ABORT_COUNT`` reads the number of probes discarded in
       that cycle. An event in the cycle before the clear is cleared, and one
       in the cycle after it counts from the cleared value.
   * - A write to a counter while the DSP domains are in reset, or with
       ``rst_n`` asserting during it
     - As for any other write to the DSP domains. It is refused with
       ``apb_pslverr`` while ``DSP_STATUS`` shows the reset, and one in
       flight when ``rst_n`` asserts ends with ``apb_pslverr`` unless its
       answer came back first. The reset clears the counters in either case.
   * - ``presetn`` asserts during an access
     - The access is dropped. A write that had already crossed may or may not
       take effect.
   * - ``rst_n`` asserts during an access
     - The access ends with ``apb_pslverr`` unless its answer reached the
       ``pclk`` side before the synchronized reset did. A write that had
       already reached a table may have landed there. With ``pclk`` in the
       range of the port table, any other write that ends with
       ``apb_pslverr`` changes nothing, whatever the width of the ``rst_n``
       pulse.


Reset and start-up
==================

After ``rst_n`` rises the block starts its dividers on the next ``qphase_in``
and is ready within 32 ``clk_root`` cycles. Software polls
``DSP_STATUS`` until bit 0 is 0 before it writes the tables.

A typical start is:

1. write the slot table words into ``NEXT_TABLE``, a header before its
   descriptors,
2. write 1 to ``CONTROL``,
3. poll ``STATUS`` until bit 1 is 0, which shows that the table is current,
4. write the table for the following MAP into ``NEXT_TABLE``.
