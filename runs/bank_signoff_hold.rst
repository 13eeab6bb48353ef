Tag-bank hold at the fast corner after routing
==============================================

Run P15 was the first routed bank on the frozen RTL. The flow's own
extraction gave +1.7 ps of hold at the fast corner, with a hold margin of
5 ps in the routing stage's repair. The sign-off command's own extraction,
run with ``signoff run signoff/hca_tag_bank.toml --only timing,layout``, read
slightly less:

.. code-block:: text

   slack hold/func/FF   -1.2 ps, snp_addr[7] to s1_addr[7]_reg/D, 2 endpoints
   slack hold/shift/FF  -1.2 ps

Hold at SS was +12.4 ps and at TT +6.6 ps, setup at SS +35.0 ps. Every other
timing and layout check passed: clock-pin slew at typical 35.6 ps (it was
72.5 ps before each SRAM clock pin got its own leaf buffer), electrical,
routing with no violation, grid, power 16.89 mW and static IR drop 0.29%.

The two failing endpoints are input-port paths whose 20 ps minimum input
delay leaves little room once the derates act on about 200 ps of clock
latency. The routing stage's hold margin went from 5 to 10 ps, and the bank
is being routed again with it. The sign-off figures above are from P15; the
rerun had not finished when this record was written.
