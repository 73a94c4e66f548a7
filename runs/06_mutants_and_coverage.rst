Mutants and coverage
====================

Commit 9eef29d, ``make mutants`` and ``make coverage``.

The first draw caught 26 of 30 and 15 of 20. The bench then gained its own
model of the specification (with its own copy of the tap table, checked
against every case as it loads), directed events in the ``edges`` run (a gap
row between two hills, close heights, a valley just under half the lower
peak, a 270-bin plateau, and events that make the scan wait for list room)
and a check that ``UPDATING`` clears within 8 ``hclk`` cycles of a single
write. The second draw:

.. code-block:: text

   mutants   28 of 30 caught, 18 of 20 in control logic   197 s
   coverage  lines 100% (776 of 776), branches 99.56% (224 of 225)   76 s

Survivors, each beyond a test at the ports:

- 20 and 26, ``first_row`` cleared early in ``vtx_scan``: when an event's
  first read waits for list room, one extra zero row is fed after the
  configuration entry. It changes no entry and costs one cycle of latency,
  which the specification bounds only at 252.
- 91, ``is_peak`` stuck at 1 in ``vtx_output``: end entries carry weight 0,
  so they are never counted and never lead.
- 100, the hill-stage clock-gate enable stuck on in ``vtx_scan``: the held
  row is applied again with no effect. It is a power-saving enable that the
  command could not prove equivalent.

The one branch not reached is the ``test_mode`` bypass of
``vtx_reset_sync``, which functional runs hold at 0.

A later bench holds every result of the ``edges`` run to its exact edge and
catches 20 and 26, and the argument for 91 is written out in full (record
"Exact result edges in the edges run").
