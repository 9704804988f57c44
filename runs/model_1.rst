model-1: the two Murphi models
==============================

``make model`` generated, compiled and ran both protocol models with Rumur v2025.02.02 at four threads
and the Makefile's limit of 300 s, on the models of the repository (``model/rfa_messages.m`` and
``model/rfa_counting.m``).

::

    model: checking rfa_messages (limit 300 s)
      Status:
      No error found.
      6940286 states, 72348017 rules fired in 128s.
    model: rfa_messages passed in 128 s
    model: checking rfa_counting (limit 300 s)
      Status:
      No error found.
      3996206 states, 43363524 rules fired in 186s.
    model: rfa_counting passed in 186 s

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rfa_messages``
     - 6,940,286
     - 72,348,017
     - 128 s
     - No error found
   * - ``rfa_counting``
     - 3,996,206
     - 43,363,524
     - 186 s
     - No error found

The state counts equal those in the design plan, section Protocol models. The times are 14 s longer
and 6 s shorter than the plan gives, because the machine was running the flow beside them.

Not run
-------

The cases C1 to C7 and M1 to M8 of the plan, each a copy of a model with one rule removed or changed,
were not rerun. Those copies are not in the repository, so their verdicts stand only in the plan's
table, and each is carried by the testbench run that the table names.
