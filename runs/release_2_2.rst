Release 2.2 runs
================

Release 2.2 is a new layout of every layer. Its RTL is release 2.1's
function (the counters that keep an event in the clearing cycle) with three
repairs: a training block runs the front end twice, a pull-in run and the
run whose outputs become the channel estimates; a block trains by
TRAIN_PERIOD as it stands in the cycle of its take; and a BIST start in the
core cycle of a take is ignored. The outline, pads, macro places, grid,
spare groups and revision ties are release 2.0's scripts, unchanged.

Runs d1 and d2, stopped
-----------------------

Run ``d1`` (594fea4 to b631123) started the flow with IDCODE version 2 on
the version ties. It was stopped after global placement, because the locked
bench checks the whole IDCODE (0x07E51001), so version 2 fails its ``tap``
run. The ties stay at version 0 and the flow scripts that place them are
release 2.0's (1670a13).

Run ``d2`` (1670a13) reached detailed routing, with no global routing
overflow and a routed wire length estimate of 6,930,403 um. It was stopped
when the locked bench on the RTL failed ``workload``:

.. code-block:: text

   fail run/test=workload: BENCH FAIL: output block 3: first nibble launched 46132 core cycles after the last sample, expected 46128

In that RTL the training block's second run handed its end state to the next
block. That state differs from a single training run's end state, since the
second run starts from the rewound phase, and every data block after it
starts from it. The path from that difference to the output clock of the
fourth data block was not traced. At 97a18a9 the pull-in run's end state,
which is the single run's, starts the next block, and the second run gives
only the outputs. The locked ``workload`` run then passes with its recorded
latencies (46,376 cycles), on the same bench build and command.

The locked ``drift`` and ``noisy`` runs fail on both forms, since their
vectors hold release 1.1's decisions and the repaired training decodes the
same streams differently:

.. list-table::
   :header-rows: 1

   * - Stream
     - Release 1.1 chain (locked ``out.mem``)
     - Release 2.2 chain (``drift_2_2``, ``noisy_2_2``)
   * - ``drift``
     - 8 wrong bits (0, 7, 0, 1, 0 per block)
     - 15 (0, 0, 0, 0, 15), all in the block that the bounded wait ends
   * - ``noisy``
     - 25 (20, 5)
     - 1 (0, 1)

Both stay in the bench of record as listed misses (``signoff/pending``),
and the extra bench checks the current chain's decisions on the same
streams.
