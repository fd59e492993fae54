================================
Revision 1.1: counter clear ECO
================================

Revision 1.1 lets software clear ``BUSY_COUNT``, ``FULL_COUNT`` and
``ABORT_COUNT`` by writing to them, and reads revision 2 in ``ID``. It is
built as a functional ECO on version 1.0's finished database (run rel-1,
``build/arabis_rng/10_final.odb``): the RTL, model and bench changes are the
patch ``eco/1_1/counter_clear.patch``, which make applies to a copy of the
frozen sources in ``build/arabis_rng_1_1/src``, and the stages of
``mk/revision_1_1.mk`` patch the database.

How the patch is found
======================

``flow/eco_patch.py`` compares two pairs of netlists. Registers are
compared on the generic netlists that synthesis writes before ABC, because
ABC maps the flat design at once and a small RTL change moves its choices
everywhere: on the mapped netlists 13,704 of 24,850 register inputs hashed
differently. On the generic netlists a register changes when the structure of
its next state differs (174 registers, after AND and XOR trees are
flattened) and 64 rounds of 65,536 random leaf values show a difference (51
registers). The other 123 are synthesis restructuring with the same
function on every value tried, and keep their logic. A run with 4 rounds
missed two counter bits, whose difference needs the clear decode (about one
pattern in 130,000), so 64 rounds are used.

The new logic of the 51 registers is then taken from the patched netlist
after mapping. A gate whose function of its inputs hashes to a net that the
routed netlist already has (buffers, inverter pairs, resized and Vt-swapped
cells seen through) is not copied. The rest is copied with new names, and the
register inputs are rewired. The sweep then removes every combinational cell
left without a load. The sign-off command's equiv check proves the result
against the patched RTL synthesized again, so the random rounds only choose
what to copy and never stand as proof.

Estimate from the synthesized patch
===================================

Written before the repair rounds and the route, from ``make eco-1-1`` at
commit 05a6351 (the patch stage only):

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Registers whose next state changes
     - 51: ``busy_count``, ``full_count`` and ``abort_count`` (48),
       ``apb_prdata[0]`` and ``apb_prdata[1]`` (the ``ID`` revision bits),
       ``u_apb.answer_error``
   * - Cells added
     - 481 (quarter domain logic: the clear decode, the three counters'
       next state and their incrementers and the discard sum, copied afresh
       since their mapped structure differs)
   * - Cells removed
     - 316, the old next-state logic of those registers
   * - Cells resized
     - 0 before repair
   * - Nets to route
     - 802 touched, 637 of them counted as rerouted by the frozen check
   * - Registers, clock tree cells, scan chains
     - unchanged

The revision's sign-off configuration holds the change to at most 560 cells
added, 330 removed, 40 resized and 1,000 nets rerouted, which leaves room
for the hold buffers of the repair rounds.

The frozen check on the patched database, before any repair round
(``signoff run signoff/arabis_rng_1_1.toml -D stage=... --only frozen``):

::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    fail placement: 316 changes: _172929_ (removed), _172931_ (removed), ...
    pass clock_tree: 0 changes
    figures: cells_added=481 cells_removed=316 cells_resized=0 cells_moved=0 nets_rerouted=637

The 316 removed cells are then listed under ``except``, written by
``scripts/frozen_except.py`` from the patch stage's list. Fill cells are
taken out and put back by the stages and are not counted by the check.
