=====================================
Arabis-RNG block specification
=====================================

Arabis-RNG finds upstream OFDMA probes and initial-ranging bursts in the FFT
output of one RF port of a DOCSIS 4.0 remote-PHY chip. For every slot that the
current MAP assigns it measures timing, power and a detection metric and sends a
detection record east. Probes that repeat over several symbols are averaged in
an estimate store, searched for their fine delay, and turned into per-subcarrier
zero-forcing pre-equalizer taps that stream east beside the records. The chip
has four RF ports and one Arabis-RNG per port, and each instance serves up to
seven OFDMA channels.

The block is one flat hard macro, ``arabis_rng``, in ASAP7. It runs at
1,125 MHz with about 107,000 standard cells and twelve SRAM macros, and it has
two modes, ``func`` and ``shift``. The statement of work estimated 50,000
cells, and the floorplan section explains the difference by unit.

This document is the reference for the RTL, the reference model and the
testbench. Every number that verification needs is stated here once. The ports
and registers as seen from outside are in the interface description
(``doc/interface.rst``), the review findings are in ``doc/design_review.rst``,
and what chip integration needs to place, power, clock and time the block is
in the integration notes (``doc/integration.rst``).

.. contents::
   :local:
   :depth: 2


Data flow
=========

Four subcarriers enter every ``clk_quarter`` cycle from the FFT. Ingress
matches each group against the slot table of the current MAP, regenerates the
BPSK pilot of each subcarrier and despreads by sign. A 4:1 gearbox then hands
one despread estimate per ``clk_root`` cycle to the detector and to the
estimate store.

The detector accumulates the adjacent-subcarrier correlation and the pilot
power of each slot. When the slot ends, a vectoring CORDIC returns the
magnitude and the angle of the correlation. The magnitude over the power is
the detection metric, and the angle is the phase slope across subcarriers,
which gives the coarse timing. The result goes east as a detection record.

Probe slots are also written into the estimate store, which averages the
despread estimates over the repeated probe symbols. Once every stored probe
is complete, the rotator bank rereads each one, tries 24 delay hypotheses
around the best coarse timing, and replays the winning de-rotation into the
tap unit. The tap unit turns each de-rotated estimate into a zero-forcing
tap, and egress streams the taps east in 128-bit beats.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Clocks and resets
     - ``clock_reset``
     - all
     - dividers, phase counter, scan clock muxes, reset synchronizers
   * - APB
     - ``apb_regs``
     - ``pclk``, ``clk_quarter``
     - APB slave, request and acknowledge crossing, control registers
   * - Ingress
     - ``ingress``
     - ``clk_quarter``, ``clk_root``
     - slot tables, match, pilot generator, despreading, probe list, gearbox
   * - Detector
     - ``detector``
     - ``clk_root``
     - correlation and power accumulators, CORDIC, metric and threshold
   * - Estimate store
     - ``estimate_store``
     - ``clk_half``
     - 2:1 gearbox, averaging, eight banks
   * - Rotator bank
     - ``rotator_bank``
     - ``clk_root``
     - search control, ``LANES`` phase-ramp lanes, replay
   * - Tap unit
     - ``tap_unit``
     - ``clk_root``
     - power, reciprocal, conjugate scaling
   * - Egress
     - ``egress``
     - ``clk_quarter``
     - record lane, result tables, tap gearbox and FIFO

``LANES`` is a parameter of ``rotator_bank`` with the values 2, 3, 4 or 6, so
that the 24 hypotheses fall into whole passes. Its value is fixed in the top
level from the trial synthesis, at the value that comes nearest 50,000 cells,
which is 2.


Number formats
==============

Estimates and input samples are 16-bit two's complement I and Q values. All
right shifts of signed values in this document are arithmetic (they round
towards minus infinity), written ``>>>``. ``sat16(x)`` limits ``x`` to
[-32768, 32767]. Angles are 16-bit two's complement fractions of a full turn,
so one unit is 2π/65536 and -32768 is -π.

Timing values are in units of 1/8 of the sample period of a 4,096-point FFT.
A delay of ``d`` samples turns subcarrier ``k`` by ``-2πkd/4096``, so adjacent
subcarriers differ by ``-16d`` angle units, and a timing value ``D = 8d``
gives a phase step of ``2D`` angle units per subcarrier.

The logarithm used for power and metric is Mitchell's approximation with eight
fraction bits. For ``x > 0`` with its most significant one at bit ``n``::

    L(x) = 256*n + f,   f = (n >= 8) ? (x >> (n-8)) & 255 : (x << (8-n)) & 255

``L(0)`` is 0. One unit of ``L`` is 1/256 of a factor of two (about
0.0118 dB of power).

The constant tables ``COS``, ``SIN``, ``ATAN`` and ``RECIP`` are defined below
by formula. They are written out by ``scripts/gen_tables.py`` into
``rtl/arabis_tables_pkg.sv``, which the RTL and the reference model both use.


Ingress
=======

Input groups
------------

A group is accepted on a ``clk_quarter`` rising edge with ``in_valid`` high.
It holds four subcarriers: lane ``j`` (0 to 3) is in bits ``16j+15:16j`` of
``in_i`` and ``in_q`` and is subcarrier ``in_index + j``. ``in_index`` is a
multiple of four. ``in_channel`` (0 to 6) and ``in_symbol`` tag the group.

The FFT delivers each symbol of each channel as one run of consecutive groups
with ``in_index`` rising from 0 in steps of four. Runs of different channels
may follow each other in any order, and ``in_valid`` may drop between groups.
``in_symbol`` counts symbols from the start of the MAP. ``in_map_start`` is
high on the first group of a MAP, whose ``in_symbol`` is 0. Groups that arrive
while ``rst_n`` or the ``clk_quarter`` domain reset is asserted are dropped.

Pilots and despreading
----------------------

Each subcarrier carries a BPSK pilot ``p(k)`` of +1 or -1. The pilot sequence
comes from a 12-bit Fibonacci LFSR with the polynomial
``x^12 + x^9 + x^8 + x^5 + 1``. The state ``s`` is loaded with ``0xFFF`` for
subcarrier 0 of every run, and advances once per subcarrier::

    b(k)   = s[11]
    s_next = {s[10:0], s[11] ^ s[8] ^ s[7] ^ s[4]}

``p(k)`` is -1 when ``b(k)`` is 1. The first bits for ``k = 0, 1, 2, ...`` are
therefore 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, ... .

Despreading multiplies each sample by its pilot, which is a negation when the
pilot is -1. The negation saturates, so -32768 becomes +32767. No multiplier
is used.

Slot tables
-----------

There are two slot tables of 64 words of 28 bits, held in the two
``fakeram7_64x28`` macros. One is current and one is next. Software writes the
next table over APB and sets the commit bit. At the next ``in_map_start`` the
tables swap. The word format depends on the channel field:

.. list-table:: Descriptor word (channel 0 to 6)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 27:19
     - modem
     - modem number, 0 to 511
   * - 18:16
     - channel
     - OFDMA channel, 0 to 6
   * - 15:8
     - first
     - first subcarrier, in units of 16
   * - 7:0
     - length
     - number of subcarriers, in units of 16

.. list-table:: Header word (channel 7)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 27:19
     - reserved
     - write 0
   * - 18:16
     - channel
     - 7
   * - 15:8
     - first symbol
     - first symbol of the window
   * - 7:6
     - log2 R
     - repeats ``R`` = 1, 2, 4 or 8
   * - 5
     - kind
     - 1 for probe, 0 for ranging
   * - 4:0
     - reserved
     - write 0

A header opens a window of ``R`` symbols starting at its first symbol. It
applies to the descriptors after it in the table up to the next header. A
descriptor before the first header never matches.

Only the words written since a table last became the next table take part in
matching, so after each swap the software writes every entry it needs. Each
table keeps a valid bit per word for this, cleared by ``rst_n`` and when the
table becomes the next table. The current table as a whole also has a valid
bit that ``rst_n`` clears and a swap sets. While it is clear, nothing matches.

Matching
--------

A group matches descriptor ``i`` when all of these hold:

* the current table is valid and word ``i`` is valid and is a descriptor,
* a valid header stands before ``i``, and the nearest such header ``h`` gives
  a window with ``first_symbol(h) <= in_symbol < first_symbol(h) + R(h)``,
* ``channel(i) == in_channel``,
* ``first(i) <= in_index[11:4] < first(i) + length(i)``, computed in 9 bits.

The window end ``first_symbol(h) + R(h)`` is also computed in 9 bits, so a
window never wraps past symbol 255.

When several descriptors match, the lowest index wins. A slot that loses
groups this way still gets a detection result in each repeat in which its
last group arrives, but that result, and a stored probe's estimates of the
lost groups, are not defined. The repeat number of a
matched group is ``r = in_symbol - first_symbol(h)``. The group is the first
of its slot when ``in_index == 16*first(i)``, and the last when
``in_index + 4 == 16*(first(i) + length(i))``. A descriptor of length 0
matches nothing. Slots start on a 16-subcarrier boundary, so a group never
straddles two slots.

Each slot produces exactly one detection result for each repeat in which its
last group arrives. Software must keep every slot inside the subcarriers that
the FFT delivers.

Table swap and commit
---------------------

Writing 1 to ``CONTROL.COMMIT`` sets the commit bit, which reads back as 1
until the swap. The swap happens on the first group with ``in_map_start`` that
arrives in a ``clk_quarter`` cycle after the one in which the commit write
took effect. A commit that takes effect in the same ``clk_quarter`` cycle as
an ``in_map_start`` group waits for the next ``in_map_start``. The
``in_map_start`` group itself is matched against the new current table.

A write to the next table while the commit bit is set is refused with
``apb_pslverr`` and changes nothing. A write to the current table is always
refused. Reads of either table return the stored word. When ingress and APB
want the same table macro in one cycle, ingress goes first and the APB access
waits for the next free cycle.

If no commit is pending at ``in_map_start``, the current table stays and
applies to the new MAP as well.

Probe list and store decision
-----------------------------

The estimate store holds up to 16 probes and 4,096 estimates. Ingress keeps
the probe list and decides for each probe slot whether it is stored. The store
has three states:

* idle: nothing stored,
* averaging: at least one probe stored and not yet complete,
* searching: every stored probe complete and the rotator bank at work.

When the first group of a probe slot arrives with ``r == 0`` and the state is
idle or averaging, the slot is stored if the list has a free entry and the
store has room for ``16*length`` more estimates. It then gets the next list
entry and the next free estimate address, and the state becomes averaging.
Space is handed out in the order in which the first groups of the first
repeats arrive. A probe slot that is not stored is still detected and recorded
in every repeat. It is counted once, at the first group of its first repeat,
in ``BUSY_COUNT`` when the store was searching and in ``FULL_COUNT`` when the
list or the space was full. Ranging slots are never stored.

A stored probe is complete when the last group of its repeat ``R - 1`` has
passed ingress. The next group's store decision already sees it complete. At every ``in_map_start`` each stored probe that is not
complete is discarded and counted in ``ABORT_COUNT``. This covers a window cut
off by the end of the MAP or by a table swap. Discarded probes keep their
space until the store is idle again and are not searched.

The three counters saturate at ``0xFFFF``. From revision 1.1 software clears
one by writing to it, so that it can count over a measurement interval
without a reset. The APB side raises the counter's clear for the one
``clk_quarter`` cycle in which it decodes the write, and the counter then
takes the events of that cycle alone, so an event that meets the clear is
counted once and never lost. For example, ``ABORT_COUNT`` reads 3 after a
clear that meets an ``in_map_start`` discarding three probes.

When the state is averaging and every stored probe is complete or discarded,
the state becomes searching and ingress signals the rotator bank. At a group
with ``in_map_start`` the discards come first, then this test, and then the
group's own store decision, so a probe slot that starts in a group that
starts a search is counted in ``BUSY_COUNT``, even when the list or the space
is also full. The rotator bank reports the end of the search, and the store
returns to idle with an empty list and all space free. Probes stored while
another stored probe is still open are therefore searched together with it,
and a probe slot that starts during a search is recorded but not stored. With
R = 1 a probe completes within its own run, so of several probe slots of one
R = 1 window in a symbol only the first is stored. The banks never see a
search read and an averaging write in the same period.

The store is idle again at the latest 12 ``clk_quarter`` cycles after the
edge that takes the last tap beat or search record of the search, or, for a
search of discarded probes alone, 32 ``clk_quarter`` cycles after the
``in_map_start`` group that started it. A probe slot whose first group
arrives in the following window may be stored or counted in ``BUSY_COUNT``.
The window opens once the last search record of the search has left and at
most eight of its tap beats are still to leave, or, for a search of
discarded probes alone, after the ``in_map_start`` group that started it. It
closes at that latest time. The store can thus be idle while up to eight
beats of the search still wait in egress for ``tap_ready``, since the replay
reserves egress room for every tap before it issues the read.

Gearbox
-------

The despread group and its tags are registered on ``clk_quarter``. The root
domain reads the four lanes in the four root cycles that follow, one per
cycle, using its own phase counter. This is the only ``clk_quarter`` to
``clk_root`` crossing of the data path, and it is a plain register-to-register
path through a four-way select.


Detector
========

The detector sees one estimate ``e(k) = (I(k), Q(k))`` per root cycle. For a
slot from subcarrier ``k0`` to ``k1`` it accumulates::

    Cr = sum over k0 < k <= k1 of (I(k)*I(k-1) + Q(k)*Q(k-1)) >>> 8
    Ci = sum over k0 < k <= k1 of (Q(k)*I(k-1) - I(k)*Q(k-1)) >>> 8
    P  = sum over k0 <= k <= k1 of (I(k)*I(k) + Q(k)*Q(k)) >> 8

Each term is formed in full precision (33 bits) before the shift. ``Cr`` and
``Ci`` are 38-bit signed and ``P`` is 36-bit unsigned, which holds a slot of
4,096 subcarriers without overflow. Each accumulator closes in one root cycle.

Normalization
-------------

Let ``m = max(|Cr|, |Ci|)`` and ``w`` the bit length of ``m`` (0 for
``m = 0``). The shift is ``s = max(0, w - 15)``, and the CORDIC input is
``x0 = Cr >>> s``, ``y0 = Ci >>> s``. Both lie in [-32768, 32767].

CORDIC
------

The vectoring CORDIC works on 20-bit signed ``x`` and ``y`` and a 16-bit angle
``z`` that wraps. It first moves the vector into the right half-plane::

    if x0 < 0:  x = -x0, y = -y0, z = -32768
    else:       x =  x0, y =  y0, z = 0

and then runs sixteen iterations, ``i = 0`` to 15, two per root cycle::

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]

with ``ATAN[i] = round(65536 * atan(2^-i) / (2π))``, rounding halves away from
zero. The results are the magnitude ``mag = x`` (which carries the CORDIC gain
of about 1.647) and the angle ``theta = z``.

Each CORDIC stage registers the two directions it took, and the angle of the
stage is added one root cycle later, so ``theta`` is ready one cycle after
``mag``. The record takes both in the same cycle.

Metric, detection and timing
----------------------------

::

    power  = L(P)                                   14 bits
    metric = L(mag) + 256*s - L(P)                  limited to signed 16 bits
    metric = -32768 when P == 0 or Cr == Ci == 0
    detected = metric >= THRESHOLD                  signed compare
    timing = -(theta >>> 1)                         signed 16 bits, 1/8 sample

A clean probe gives ``|C|`` close to ``P`` and a metric near
``256*log2(1.647) = 184``. Noise alone gives a metric that falls with the slot
length. The reset value of ``THRESHOLD`` is -256, which means a correlation
magnitude of half the power after the CORDIC gain.

Latency
-------

Latency is counted in root cycles from the ``clk_quarter`` rising edge that
samples the last group of a slot to the ``clk_quarter`` rising edge at which
the MAC samples its record with ``rec_valid`` high. It is at most 40 cycles.
The plan spends 8 cycles in ingress, 4 in the gearbox, 17 in the detector
(multiply and accumulate 4, normalization 2, CORDIC 8, metric and test 2,
record 1), up to 4 waiting for a ``clk_quarter`` edge and 4 in the egress
register, which is 37 cycles. Detection records have priority on the record
lane, so no other record can delay them.


Estimate store
==============

The store holds 4,096 estimates in eight ``fakeram_256x64`` banks. Estimate
address ``a`` (0 to 4,095) lives in word ``a >> 1``, with the even address in
bits 31:0 and the odd one in bits 63:32, each as ``{Q, I}`` with I in the low
half. Word ``w`` lives in bank ``w[2:0]`` at row ``w[10:3]``.

The root domain packs two consecutive estimates into one word, and the
``clk_half`` domain takes one word per cycle. For a stored probe with repeat
``r`` and ``log2 R`` the averaging rule for each estimate component ``v`` is::

    t = (log2R == 0) ? v : (v + (1 << (log2R - 1))) >>> log2R
    stored = (r == 0) ? t : sat16(old + t)

The add saturates, so R = 2 repeats of +32767 give +32767 and not -32768.
Averaging reads a word, adds, and writes it two cycles later. Consecutive words
go to different banks, so a bank sees at most one read and one write every
eight ``clk_half`` cycles and no two accesses in one cycle.

During a search the rotator bank reads one word per ``clk_half`` cycle. Read
data return to the root domain with a fixed latency.

The banks are single-port macros behind the wrapper ``sram_256x64``. The
kit's behavioural models OR a write into the old word, so the project uses its
own model, which overwrites on a write and gives read data in the cycle after
the read. The same holds for ``sram_256x32`` and ``sram_64x28``.


Rotator bank
============

The search starts 64 root cycles after ingress signals it, which leaves time
for the last detection results and the last averaging writes. The rotator
bank then takes the stored probes in list order.

For each probe it keeps, from the detection results of its repeats, whether any
repeat passed and the coarse timing ``Dc`` of the passing repeat with the
highest metric. The earliest repeat wins a tie. Every list entry starts as
not passed, since ``rst_n`` and the end of each search clear it before it is
handed out again, so a probe whose repeat 0 gives no detection result is
judged on its other repeats alone. A probe whose repeats all
failed, or that was discarded, is not searched. A failed probe gets a search
record with the detected flag clear and no taps. A discarded probe gets
nothing.

Hypotheses
----------

Hypothesis ``h`` (0 to 23) is the delay ``D(h) = Dc + h - 12`` in 16-bit
arithmetic. Its phase step is ``inc(h) = 2*D(h)`` angle units per subcarrier.
For stored estimate ``k`` of the probe (``k = 0`` at its first subcarrier)::

    phi    = (inc * k) mod 65536
    n      = phi[15:8]
    c, s   = COS[n], SIN[n]
    xr     = (I*c - Q*s) >>> 14
    xi     = (I*s + Q*c) >>> 14

with ``COS[n] = round(16384*cos(2πn/256))`` and
``SIN[n] = round(16384*sin(2πn/256))``, rounding halves away from zero. Each
lane is a phase accumulator that adds ``inc`` once per subcarrier, a table
lookup, a complex multiplier and two 32-bit accumulators ``SI = sum xr`` and
``SQ = sum xi``. The lane increments of one pass differ by one hypothesis
step, in the way that the four-way parallel DDS of "Design of Starlink
downlink signal frame synchronization lightweight circuit based on frequency
offset correction assistance" (section 1.2) staggers its phases.

A pass runs ``LANES`` hypotheses (``pass*LANES`` to ``pass*LANES + LANES - 1``)
over all estimates of the probe, one estimate per root cycle, so 24/``LANES``
passes cover the search. At the end of each pass each lane gives the power of
its sums::

    M(h) = SI*SI + SQ*SQ                      64-bit unsigned

The best hypothesis ``h*`` has the largest ``M``, compared at all 64 bits, and
the lowest ``h`` wins a tie. Its delay ``D(h*)`` is the fine timing.

We need the exact power here. On 2,048 subcarriers the neighbouring hypothesis
drifts by 1/16 turn across the probe and loses only about 1.3% of the power,
while an estimate such as ``max + min/2`` varies by up to 12% with the angle of
the sums and would often pick a neighbour. The lanes share one squarer after
the pass. It takes ``SI`` of a lane in one cycle and ``SQ`` in the next, built
from byte products that are summed in the following stages, so the evaluation
of a pass takes ``2*LANES`` root cycles plus a seven-stage pipeline.

Search record and replay
------------------------

The search record carries ``M(h*)`` in a 32-bit field ``F`` made of the
position of its leading one and the 26 bits below it::

    n = position of the leading one of M      (0 when M == 0)
    f = ((M << (63 - n)) >> 37) & (2^26 - 1)
    F = n * 2^26 + f

``F`` never falls when ``M`` rises, and below ``2^27`` it holds ``M`` exactly
except that ``M = 0`` and ``M = 1`` both give 0. For example, ``SI = 3`` and
``SQ = -4`` give ``M = 25``, ``n = 4``, ``f = 0x2400000`` and
``F = 0x12400000``.

The search record of the probe is handed to egress first. Then the replay
reads the probe once more and sends ``(sat16(xr), sat16(xi))`` with the
increment of ``h*`` to the tap unit, one estimate per root cycle. The replay
issues a store read only when egress has reserved room for the resulting taps,
so a slow ``tap_ready`` stops the replay and never loses a tap. The store stays
in the searching state until the replay of the last probe has been issued and
its taps have left the tap unit.


Tap unit
========

For each de-rotated estimate ``(I, Q)``::

    p     = I*I + Q*Q                         32-bit unsigned
    n     = position of the leading one of p  (0 when p == 0)
    f     = ((p << (31 - n)) >> 23) & 255
    r     = RECIP[f] = floor((2^24 - 1) / (256 + f))
    tap_i = (I * r) >>> 19                    13-bit signed
    tap_q = (-Q * r) >>> 19                   13-bit signed
    tap   = {tap_i, tap_q, n[5:0]}            32 bits

The tap stands for ``(tap_i + j*tap_q) * 2^(3 - n)``, which approximates
``conj(e)/|e|^2``. ``tap_i`` and ``tap_q`` have a magnitude between
``|e|/16`` and ``|e|/8`` and are rounded towards minus infinity, so their
error is up to about ``16/|e|`` of the tap. A zero estimate gives a zero
tap word. The tap unit takes one estimate per root cycle with a fixed latency
and has no stall of its own.


Egress
======

Record lane
-----------

Records leave on ``rec_valid`` and ``rec_data``, registered on
``clk_quarter``, at most one per cycle. The lane has no back-pressure. A
detection record always goes first, and a search record waits for a cycle with
no detection record. Detection records of one slot are at least 16 root cycles
apart, so none is ever delayed.

.. list-table:: Detection record (bit 63 = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:54
     - modem
   * - 53
     - detected
   * - 52
     - kind (1 probe, 0 ranging)
   * - 51:49
     - channel
   * - 48:46
     - repeat ``r``
   * - 45:30
     - metric
   * - 29:14
     - coarse timing
   * - 13:0
     - power ``L(P)``

.. list-table:: Search record (bit 63 = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62:54
     - modem
   * - 53
     - detected (any repeat passed)
   * - 52:48
     - best hypothesis ``h*`` (0 when not detected)
   * - 47:32
     - fine timing ``D(h*)`` (0 when not detected)
   * - 31:0
     - ``F``, the field of ``M(h*)`` (0 when not detected)

Result tables
-------------

Each record also writes the latest result of its modem into the result table,
in the ``fakeram7_256x32`` bank chosen by modem bit 0, at row ``modem[8:1]``:

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Detection record
     - Search record
   * - 31
     - detected
     - detected
   * - 30
     - 0
     - 1
   * - 29:16
     - coarse timing limited to 14 bits
     - fine timing limited to 14 bits
   * - 15:8
     - metric ``>>> 4`` limited to 8 bits
     - ``F >> 24``, which is ``n`` and the two bits below the leading one
   * - 7:0
     - ``power >> 6``
     - ``h*``

The result write and the record leave in the same ``clk_quarter`` cycle. An
APB access to a result bank in that cycle waits one cycle, so a read that
meets a write to the same word returns the new word. The tables are not
cleared by reset, and software may write them.

Tap stream
----------

Four taps form a 128-bit beat, the tap of the lowest subcarrier in bits 31:0.
Beats leave on ``tap_valid`` and ``tap_data`` with the usual valid and ready
rules on ``clk_quarter``: a beat moves on a rising edge with both high, and
``tap_valid`` never drops and ``tap_data`` never changes while a beat waits.
``tap_last`` marks the last beat of a probe. A probe's beats follow its search
record, and probes keep their list order. Egress holds eight beats. Every store
read of the replay reserves two taps of that space first, and the space is
given back when a beat leaves, so the MAC may hold ``tap_ready`` low for any
time without a tap being lost.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Logic
   * - ``clk_root``
     - port, chip DSP PLL
     - 888.888 ps
     - 26.667 ps
     - detector, rotator bank, tap unit, phase counter
   * - ``clk_half``
     - divide by 2 of ``clk_root``
     - 1,777.777 ps
     - 53.334 ps
     - estimate store
   * - ``clk_quarter``
     - divide by 4 of ``clk_root``
     - 3,555.555 ps
     - 106.667 ps
     - ingress, egress, tables, APB register side
   * - ``pclk``
     - port, APB fabric
     - 10 ns
     - 300 ps
     - APB slave
   * - ``scan_clk``
     - port, test
     - 10 ns
     - 300 ps
     - every flop in ``shift``

Hold uncertainty is 8 ps on every clock. Cells and nets carry 5% OCV, and the
SRAMs, which have only a typical view, carry 10%. SRAM path figures are
estimates.

Each of ``clk_root``, ``clk_half``, ``clk_quarter`` and ``pclk`` passes a scan
clock mux (``clock_mux``, an AO22 cell with an inverter on the select) that
selects ``scan_clk`` when ``scan_mode`` is high. The dividers are flops on
``clk_root`` ahead of their muxes, so in ``shift`` they are bypassed. In
``shift`` the scan clock reaches the half and quarter muxes through a short
buffer chain (``clock_delay``) that stands in for the divider's clock-to-output
delay, so the tree offsets stay as in ``func``.

Phase
-----

The root domain knows the quarter and half phases from its own two-bit phase
counter ``phase``. ``phase`` is 0 in the root cycle that begins with a
``clk_quarter`` rising edge and counts up to 3, so ``phase == 3`` is the cycle
that ends with a ``clk_quarter`` rising edge. ``clk_half`` rises at the start
of phases 0 and 2. The root domain never uses a divided clock as data.

Every crossing among the three synchronous clocks is a single
register-to-register path with at most a select mux, timed in one ``clk_root``
period, with no multicycle or false path. A root register read by a slower
domain changes only at root edges that are not edges of that domain, so it is
stable across the capturing edge. This also keeps RTL simulation, where the
divided clocks rise a delta after ``clk_root``, in step with the hardware. A
slower register read by the root domain is taken in the root cycles after its
own edge.

Tree targets
------------

Insertion delay is at most 350 ps on ``clk_root`` and 420 ps on the divided
clocks. Skew is at most 80 ps within each domain and between the launch and
capture flops of every crossing among the three synchronous clocks, at both
corners and in both modes. Latency counts from the ``clk_root`` port, through
the divider and its mux for a divided clock, and from the ``scan_clk`` port in
``shift``.

The crossing limit sets the finer targets. The skew of a crossing pair is the
difference between its capture and its launch arrival. When each tree's sinks
lie within half its spread ``s`` of its own mean, and the means of two trees
are ``d`` apart, no pair between them is worse than::

    d + s_launch / 2 + s_capture / 2

We hold ``d`` within 20 ps and ``s`` within 30 ps for every tree, which gives
at most 50 ps at one corner in one mode. The other 30 ps cover what the bound
leaves out. A spread is seldom centred on its mean, and ``d`` moves between
the corners, because a divided tree carries a divider flop and a mux that
scale differently from the buffers, and between the modes, because in
``shift`` the scan clock reaches the divided muxes through ``clock_delay``
instead of the divider. A spread of 30 ps also meets the 80 ps limit within
each tree with room to spare.

The insertion targets follow from the divided trees. They cannot start before
the clock generator's tap (43 ps at SS in trial-10), the divider's
clock-to-output and the mux, and they need as many buffer levels as the root
tree to span the die, so their means came to 332.7 ps (quarter) and 352.6 ps
(half) at SS in trial-10. Padding for the root tree goes below the divider
tap and brings the root mean within 20 ps of them, which needs at least
335 ps. The root's latest sink must stay under 350 ps. In a tree padded from
below, the sinks bunch at the late end (in trial-10 the root's latest sink
lay 19.1 ps after its mean and its earliest 38.5 ps before it), so we allow
the root mean up to 345 ps. That upper end holds the limit only while the
latest sink stays within 5 ps of the mean, so the limit is checked at the
latest sink and the window is a target for the mean alone. The divided trees
are planned at most 360 ps, which leaves 60 ps under their limit for the
10 ps that the matched delay adds in ``shift`` (364.4 against 374.5 ps on the
half tree at SS in trial-10) and for the spread of the divider path.

In trial-10 every limit holds in both modes at both corners, but the finer
targets do not. The half tree's mean sits 37.2 ps after the root's in ``func``
and 52.2 ps in ``shift`` at SS, the root and quarter trees spread by 57.6 and
51.5 ps, and the worst crossing pair comes to 71.9 ps, so the reserve of
30 ps is used up.

The clock generator (the divider flops and the flop that arms them) sits at the
clock entry on its own short tap of ``clk_root``, about 270 ps ahead of the
root registers, and is not part of the root register tree. Its skew against
the register tree is reported apart, and the paths from it into the phase
counter are padded for hold.


Resets
======

``rst_n`` resets the three DSP domains and ``presetn`` resets the APB slave.
Each asserts at once and releases through a synchronizer. Functional flops use
synchronous reset, so that every one of them can be a scan flop.

``rst_n`` sequence
------------------

1. ``rst_n`` falls. The root, half and quarter resets assert, and
   ``rec_valid`` and ``tap_valid`` go low, at once, without waiting for a
   clock. The clock generator sees ``rst_n`` only through a plain
   ``clk_root`` flop, so running dividers make their last rising edge at the
   latest on the second root edge after ``rst_n`` falls and hold
   ``clk_half`` and ``clk_quarter`` low from the third until the start, all
   one edge later when ``rst_n`` falls inside the first edge's sampling
   window. ``qphase_out`` is low from the second root edge. After a pulse
   that meets no root edge, the dividers run on from the third edge if
   ``qphase_in`` is high there, in step with the FFT. The ``pclk`` side sees the reset through a two-flop
   synchronizer, so ``DSP_STATUS`` reads 1 and DSP accesses are refused from
   the second ``pclk`` rising edge after ``rst_n`` falls (the third, when
   ``rst_n`` falls just ahead of a ``pclk`` edge).
2. ``rst_n`` rises. Two ``clk_root`` edges later the clock generator is armed.
3. The armed generator waits for ``qphase_in``. ``qphase_in`` is a ``clk_root``
   strobe from the FFT, high in the root cycle that ends with the FFT's own
   ``clk_quarter`` rising edge. At that edge our dividers start, so
   ``clk_quarter`` and ``clk_half`` rise on the same root edge as the FFT's,
   and ``phase`` becomes 0.
4. The root domain leaves reset 12 root cycles after the dividers start. The
   half and quarter domains leave reset after three of their own rising edges.

A low pulse of ``rst_n`` of one ``clk_root`` cycle or longer is a full reset
of the DSP domains. From the rising edge of ``rst_n`` the block is ready
within 32 root cycles.
Every divided rising edge falls on a root edge, and a reset of Arabis-RNG
alone never moves its phase against the FFT, whatever the phase at which
``rst_n`` is released.

``qphase_out`` is a ``clk_root`` register that is high in the root cycle that
ends with a rising edge of our ``clk_quarter``, and low while the dividers are
stopped.

What each reset clears
----------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - table valid bits, commit bit, ``THRESHOLD`` (to -256), counters, probe
       list and store state, all pipelines, egress FIFO and record registers,
       the quarter side of the APB crossing
     - SRAM contents (slot tables, estimates, result tables); which of the
       two slot-table macros is current afterwards is not defined
   * - ``presetn``
     - APB slave state and the ``pclk`` side of the crossing
     - everything in the DSP domains, including registers

The SRAM macros keep their contents because no pin of theirs changes near
one of their clock edges while the reset asserts. A root register blocks
every macro enable from the second root edge after ``rst_n`` falls, or the
third when a divided clock rises on the second, until the first root edge
after the dividers start. None of these edges is a divided rising edge, and
the last divided edges before the stop still see the enables of the cycles
before, so a write in progress either completes whole or does not start, and
a request held in a register across the reset never reaches a macro.

An APB access to a DSP resource while the DSP domains are in reset ends with
``apb_pslverr``, and so does an access in flight whose answer has not come
back by the time the ``pclk`` side sees the DSP reset (step 1 of the
``rst_n`` sequence), since
the ``clk_quarter`` side will never answer it. An access whose answer came
back first ends normally. The ``pclk`` side then drops its request. After its
reset the quarter side takes no request until the ``pclk`` side has seen that
reset with its request down, so, with ``pclk`` in the range that the
interface description gives in its port table, a write that ends with
``apb_pslverr`` changes nothing, whatever the width of the ``rst_n`` pulse,
and no stale request survives.

When ``presetn`` asserts in the middle of an access, a write that has already
crossed may still take effect. Whether it does is not defined, and the
quarter side completes its handshake on its own.

No port accepts a transfer while the logic behind it is in reset: groups are
dropped, ``rec_valid`` and ``tap_valid`` are low, and APB accesses end with an
error or wait until the slave is out of reset.


Ports
=====

The ports, their clocks and their budgets are listed in the interface
description. The budgets that the statement of work leaves open are set here:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Budget
     - Reason
   * - ``tap_ready``
     - ``clk_quarter``
     - input 1.78 ns
     - same as the east outputs, because it comes from the same MAC logic
   * - ``qphase_in``
     - ``clk_root``
     - input 0.30 ns
     - a register output of the FFT beside the west edge
   * - ``qphase_out``
     - ``clk_root``
     - output 0.30 ns
     - a register input of the MAC side beside the east edge
   * - ``scan_in``, ``scan_en``
     - ``scan_clk``
     - input 2.0 ns
     - tester timing at 100 MHz
   * - ``scan_out``
     - ``scan_clk``
     - output 2.0 ns
     - tester timing at 100 MHz

All input ports are driven by a ``BUFx2`` cell of the kit, and outputs drive
a load of 2 fF.


Floorplan
=========

The die is a rectangle at 2:1 with its long side west to east. Version 1.0
sized it from its frozen netlist for a starting utilization of 53%, standard
cells and macros together, and every later revision keeps that outline.

Size
----

The statement of work estimated about 50,000 cells. With ``LANES = 2``, the
smallest allowed value, and the delay-optimal mapping of R22, synthesis comes
to about 107,000 cells, and the frozen netlist (the synthesis of run
trial-10) has 107,377. The table below splits that netlist by unit.

Flops and macros keep their RTL instance names, so each of them is counted in
its unit directly. A flop that the netlist names after a top-level signal goes
to the unit whose output drives that signal. Gates carry generated names, so a
gate on a net that the RTL names goes with that net's unit, and any other gate
goes with the unit that most of its loads belong to, followed through the
unnamed gates after it. ``scripts/unit_cells.py`` writes the table from
``build/arabis_rng/1_synth.v``.

.. list-table:: Mapped cells of the synthesized netlist by unit
   :header-rows: 1

   * - Unit
     - Instance
     - Flops
     - Other cells
     - Macros
     - Total
     - Share
   * - Rotator bank
     - ``u_rotator``
     - 2,729
     - 30,069
     - 0
     - 32,798
     - 30.5%
   * - Ingress
     - ``u_ingress``
     - 4,576
     - 23,788
     - 2
     - 28,366
     - 26.4%
   * - Detector
     - ``u_detector``
     - 1,673
     - 25,120
     - 0
     - 26,793
     - 25.0%
   * - Tap unit
     - ``u_tap``
     - 670
     - 8,339
     - 0
     - 9,009
     - 8.4%
   * - Egress
     - ``u_egress``
     - 1,431
     - 5,014
     - 2
     - 6,447
     - 6.0%
   * - Estimate store
     - ``u_store``
     - 618
     - 2,299
     - 8
     - 2,925
     - 2.7%
   * - APB
     - ``u_apb``
     - 187
     - 769
     - 0
     - 956
     - 0.9%
   * - Clocks and resets
     - ``u_clock_reset``
     - 21
     - 45
     - 0
     - 66
     - 0.1%
   * - Top level
     - (glue)
     - 0
     - 17
     - 0
     - 17
     - 0.0%
   * - All
     -
     - 11,905
     - 95,460
     - 12
     - 107,377
     - 100%

Three units hold four fifths of the cells. In the rotator bank each lane
(phase accumulator, table lookup, complex multiplier and two 32-bit
accumulators) takes about 9,700 cells, and the logic that the lanes share
(the squarer for the exact search power of R20, the comparison and the
replay) another 13,441. Ingress spends 15,149 cells on slot matching, 3,354 of
them flops that hold register copies of both slot tables. The detector's six
16 x 16 multipliers and its accumulators take 15,193 cells and the eight CORDIC
stages 11,600 (these two splits come from the same script with
``--depth 2``). On top of that, mapping for delay (R22) raised the count from
87,913 to 107,732 cells at run trial-8. Without its two lanes the block still
needs about 88,000 cells, so no allowed ``LANES`` value comes near the
estimate, and the outline is sized for the netlist as it is.

Outline
-------

The floorplan stage sums the netlist's cells after the scan flops are swapped
in (13,713.7 um2) and the twelve macros (6,495.7 um2, that is
8 x 702.2 + 2 x 351.1 + 2 x 87.8). For a core at 53% and 2:1 with rows of
0.27 um, and a margin of 2.16 um west and east and 1.08 um south and north
between core and die:

::

    core area    = (13,713.7 + 6,495.7) / 0.53   = 38,131 um2
    core height  = sqrt(38,131 / 2)               = 138.08 um = 511.4 rows
    rows         = 511                            -> core 275.94 x 137.97 um
    utilization  = 20,209.4 / 38,071.4            = 53.1%
    die width    = 275.94 + 2 x 2.16              = 280.26 um
    die height   = 137.97 + 2 x 1.08              = 140.13 um
    die area     = 280.26 x 140.13                = 39,272.8 um2

The limits carry a goal of at most 39,300 um2 of die. One more row would give
280.80 x 140.40 um (39,424 um2), so the goal holds the outline of the frozen
netlist at 511 rows.

The floorplan stage takes the 511 rows as a setting (``core_rows``) rather
than sizing the core from each netlist. A revision must keep its outline for
the chip's floorplan, and synthesis of the same RTL with a small change can
move by 1.5% of area: revision 1.2's netlist sized at 53% gave 513 rows and
39,576 um2 of die (run r12-3). In the fixed outline that netlist starts at
53.5%, inside the 53% +/- 2 of the floorplan targets.

Placement
---------

The data flow runs west to east. Ingress sits along the west edge, with the
two slot tables in the north-west corner near the APB pins. The detector
follows. The eight store banks sit in the middle third in a north row and a
south row of four, each row made of two mirrored pairs whose pin edges face a
shared vertical channel, with the store controller in the band between the
rows. The rotator lanes and the tap unit fill the region east of the banks,
and egress runs along the east edge with the two result tables at its north
and south ends, clear of the pin span. The APB slave sits at the north edge.

Macros keep the kit's pin edges vertical (R0 and MY) because their M4 pins run
west to east. Every macro has a halo of 2 um. Signals route on M2 to M7, and
M1 is left to the cells and the rails. Clock wires are estimated on M5 and
routed on M4 to M7 with double spacing on trunks.

Power grid
----------

Static IR drop is at most 3% per rail, with 1.5 mW for each ``fakeram_256x64``,
0.6 mW for each ``fakeram7_256x32`` and 0.3 mW for each ``fakeram7_64x28``.
These macro powers are estimates for abstract models.

.. list-table:: Grid of each rail
   :header-rows: 1

   * - Layer
     - Direction
     - Width um
     - Pitch um
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, also over the macros, whose M4 supply bars they reach
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 21.6
     - straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - straps, supply pins
   * - M9
     - vertical
     - 1.6
     - 21.6
     - straps, supply pins

The block takes 53.6 mW on the workload run of trial-10 (an estimate, since
the SRAM power is the figure above for abstract models), which is 76.6 mA at
0.7 V, or 2.01 uA per um2 of core on average. The limit is 21 mV per rail. We
size each level by the current of the area between the straps that feed it.
A strap of resistance ``R`` that takes a current ``I`` evenly along its length
and is fed at both ends drops ``I*R/8`` at its middle. Sheet and via
resistances are the kit's extraction values. At the mean current density one rail drops:

.. list-table::
   :header-rows: 1

   * - Level
     - Fed over
     - Current
     - Resistance
     - Drop mV
   * - M8, from each M9 strap sideways to the M7 straps 6.1 and 15.5 um away
     - 21.6 x 21.6 um
     - 0.94 mA
     - 1.10 ohm (both sides in parallel)
     - 1.03
   * - M7, between M8 straps
     - 21.6 x 21.6 um
     - 0.94 mA
     - 15.9 ohm
     - 1.87
   * - M6, between M7 straps
     - 5.4 x 21.6 um
     - 0.23 mA
     - 28.5 ohm
     - 0.84
   * - M5, between M6 straps
     - 5.4 x 5.4 um
     - 59 uA
     - 20.8 ohm
     - 0.15
   * - M1 and M2 rails, between M5 straps
     - 0.54 x 5.4 um
     - 5.9 uA
     - 151 ohm
     - 0.11
   * - Vias V2 to V8 (V5 has two cuts and gives 0.35 of it)
     -
     -
     -
     - 0.62
   * - Total
     -
     -
     -
     - 4.6 (0.66%)

M7 and M8 take most of the drop, because their pitch of 21.6 um is four times
that of M5 and M6. The rails stay short because the M5 straps cross them
every 5.4 um. The estimate uses about a fifth of the limit at the mean
density, so a region that draws twice the mean still stays well inside it.
The sign-off IR analysis of trial-10, fed at the M9 straps, gives a worst drop
of 8.36 mV (1.19%) on VDD and 8.30 mV on VSS, with a mean of 2.02 mV. The
worst point is 1.8 times the estimate, which local density and the ends of
the straps at the core edge can explain, although we have not traced it.
Since the drops of the block and of the chip add, the chip's grid may drop at
most 12.6 mV (1.81%) up to the block's M8 and M9 pins (see the integration
notes, ``doc/integration.rst``).


Scan and test
=============

Sixteen chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` are stitched by
location within each clock domain after placement. A chain that must cross
between trees gets a lockup latch. Reset synchronizers and two-flop
synchronizers are left out of the chains, and no chain ends on a
synchronizer's first stage. In the RTL the scan ports exist, ``scan_out`` is
tied low and ``scan_en`` is read only by the clock gate wrappers. The scan flops
of ASAP7 have only an inverted output, so a chain may invert between cells;
the shift simulation allows for that.

The rotator lanes run only during a search, so each lane's registers sit behind
a clock gate (``clock_gate``, a wrapper around the kit's ICG cell) whose test
enable is ``scan_en``.

With ``scan_mode`` high and ``scan_en`` low the functional logic captures on
``scan_clk`` in every domain. The half and quarter domains then take their
clock through ``clock_delay``, leave reset three ``scan_clk`` edges after
``rst_n`` rises, and APB accesses cross to the quarter side as in ``func``.


Unit interfaces
===============

These are the signals between the units. Clocks and resets come from
``clock_reset`` as ``root_clk``, ``half_clk``, ``quarter_clk``, ``apb_clk``
and the active-high resets ``root_reset``, ``half_reset``, ``quarter_reset``,
``apb_reset``, with ``phase[1:0]`` in the root domain. A signal's clock is the
clock of the register that drives it.

.. list-table:: Ingress to detector, store and rotator bank (root domain, one estimate per cycle)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``est_valid``
     - 1
     - an estimate of an accepted group
   * - ``est_i``, ``est_q``
     - 16, 16
     - despread estimate
   * - ``est_match``
     - 1
     - the subcarrier lies in a matched slot
   * - ``est_first``, ``est_last``
     - 1, 1
     - first and last subcarrier of the slot
   * - ``est_kind``
     - 1
     - 1 probe, 0 ranging
   * - ``est_channel``
     - 3
     - channel
   * - ``est_modem``
     - 9
     - modem of the slot
   * - ``est_repeat``
     - 3
     - repeat ``r``
   * - ``est_log2r``
     - 2
     - log2 R of the window
   * - ``est_store``
     - 1
     - the slot is stored
   * - ``est_probe``
     - 4
     - probe list entry of a stored slot
   * - ``est_address``
     - 12
     - store address of this estimate

.. list-table:: Ingress probe list to rotator bank (``clk_quarter`` registers, stable while searching)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``search_start``
     - 1
     - high while the store is in the searching state
   * - ``probe_count``
     - 5
     - entries in the list
   * - ``probe_base[16]``
     - 8 each
     - first estimate address in units of 16
   * - ``probe_length[16]``
     - 8 each
     - length in units of 16
   * - ``probe_modem[16]``
     - 9 each
     - modem
   * - ``probe_discarded[16]``
     - 1 each
     - discarded at ``in_map_start``
   * - ``search_done``
     - 1
     - from the rotator bank (root register), raised when the search is over
       and held until ``search_start`` falls

.. list-table:: Detector result (root domain, one-cycle pulse per slot and repeat)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``det_valid``
     - 1
     - result of a slot
   * - ``det_modem``, ``det_channel``, ``det_kind``, ``det_repeat``
     - 9, 3, 1, 3
     - copied from the slot's tags
   * - ``det_store``, ``det_probe``
     - 1, 4
     - stored probe and its list entry
   * - ``det_detected``
     - 1
     - metric at or above ``THRESHOLD``
   * - ``det_metric``, ``det_timing``
     - 16, 16
     - signed
   * - ``det_power``
     - 14
     - ``L(P)``

.. list-table:: Store read port (root domain)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``read_request``
     - 1
     - read one word; at most one request per two root cycles, issued when
       ``phase[0]`` is 1
   * - ``read_word``
     - 11
     - word address
   * - ``read_valid``
     - 1
     - read data valid, a fixed number of root cycles after the request
   * - ``read_data``
     - 64
     - two estimates, even address in bits 31:0

.. list-table:: Rotator bank, tap unit and egress (root domain)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``replay_valid``, ``replay_i``, ``replay_q``, ``replay_last``
     - 1, 16, 16, 1
     - de-rotated estimate to the tap unit, ``replay_last`` on the last one
       of a probe
   * - ``tap_word_valid``, ``tap_word``, ``tap_word_last``
     - 1, 32, 1
     - tap from the tap unit to egress
   * - ``search_record_valid``, ``search_record``
     - 1, 64
     - held until ``search_record_taken``
   * - ``search_record_taken``
     - 1
     - from egress, a ``clk_quarter`` register, high for one quarter cycle
   * - ``tap_credit_return``
     - 1
     - from egress, a ``clk_quarter`` register, high for one quarter cycle
       for each beat that left; worth four taps

``search_record_taken`` and ``tap_credit_return`` are counted by the root
domain once per quarter cycle, in the root cycle with ``phase == 0``.

.. list-table:: APB register side to ingress and egress (``clk_quarter``)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``table_request``, ``table_write``, ``table_current``, ``table_index``, ``table_wdata``
     - 1, 1, 1, 6, 28
     - one table access, held until ``table_done``
   * - ``table_done``, ``table_error``, ``table_rdata``
     - 1, 1, 28
     - end of the access
   * - ``commit_write``
     - 1
     - a write of 1 to ``CONTROL.COMMIT``
   * - ``commit_pending``, ``table_valid``, ``store_state``, ``probe_count``
     - 1, 1, 2, 5
     - status from ingress
   * - ``busy_count``, ``full_count``, ``abort_count``
     - 16 each
     - counters from ingress, saturating
   * - ``busy_clear``, ``full_clear``, ``abort_clear``
     - 1 each
     - clear of one counter, high for the decode cycle of a write to it
       (revision 1.1)
   * - ``result_request``, ``result_write``, ``result_modem``, ``result_wdata``
     - 1, 1, 9, 32
     - one result access, held until ``result_done``
   * - ``result_done``, ``result_rdata``
     - 1, 32
     - end of the access
   * - ``threshold``
     - 16
     - to the detector (stable register)
