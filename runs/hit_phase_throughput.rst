Hit-phase lookup throughput
===========================

The first full bench run measured the hit phase at two thirds of its goal:

.. code-block:: text

   FIGURE lookups_per_kcycle 2000
   hit phase: core requests waited for ready in 0 of 2000 offered cycles

The cores were never held off at their ports, yet every core's 16 request ids
were in use and the hit latency had grown from about 10 to about 30 cycles,
so the limit was inside the agent. Each hit issues a core read on the data
array, and the bank reserves an array-command credit for it before the lookup
enters its pipeline. The credit loop through the top's per-bank command queue
is about six cycles, and four credits allowed about two thirds of a lookup a
cycle per bank, against the three quarters that the hit phase needs. With
eight credits and an eight-deep queue in the top:

.. code-block:: text

   FIGURE lookups_per_kcycle 3000
   hit phase: core requests waited for ready in 0 of 3000 offered cycles

The own-request credits had the same kind of fault earlier: the loop through
the top's request buffer is four cycles, and two credits allowed one request
every four cycles where the fill phase needs one a cycle. Both counts are
now four.
