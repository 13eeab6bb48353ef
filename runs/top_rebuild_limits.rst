Top rebuilt on views with pin limits
====================================

P39 showed that nothing in the timer limited the slew on a partition's
pins, so the top's repair left 381 nets of up to 1.5 ns into them and the
ECO stage had to add repeaters and reroute every net. The partitions' views
now carry the limits (``flow/scripts/views.tcl``): every input takes the
standard cells' 320 ps and every output the largest load of its tables
(92.16 fF). On P39's global-route database ``report_check_types`` then listed
426 partition pins over 320 ps, up to 1.8 ns on ``u_bus_if/scan_in[20]``,
where the old views gave none. Both partitions' views were written again
from P37 and P38 (LEF unchanged, Liberty only gained the limits), and the top
was rebuilt from synthesis as run P41.

First attempt
-------------

With the limits, placement repair buffered 1,566 nets' worth of long wires
and placed at setup +79.5 ps. The clock tree ended at +7.9 ps (SS) and
+9.7 ps (FF), flat skew 85.6 ps at SS. Global routing then failed in two
ways, so detailed routing was stopped:

- 324 gcells of overflow, all on ``clock_feed_north_09``. Its tap stood over
  the middle of the bus interface, and the router took the feed up M5 over
  the partition, where M5 has no capacity. The router gives M7 no capacity
  over a partition while M7 is its top layer (560k M7 resources against
  1.13M with M8 allowed, and 704k with the top's M7 straps removed), so
  every clock feed runs in a gap between partitions.
- Setup -196.2 ps after repair, on ``fab_online``. Its register stands in the
  north band and its port on the south edge, and the net ran 207 um on M2
  and M3 around the banks.

On that clock tree the two layer options of the global router were tried
from the same database:

.. code-block:: text

   option                        overflow   setup after repair   hold
   (none)                        324        -196.2 ps            +5.4 ps
   -critical_nets_percentage 10  325        -196.2 ps            (not read)
   -resistance_aware             324        +1.0 ps              +4.9 ps

The clock tree now moves a north tap that stands over a partition to the
nearest gap between partitions or past their ends (``cts_top.tcl``), and both
global routes of the routing stage and the ECO's reroute weigh resistance.

Second attempt
--------------

.. code-block:: text

   stage          setup (SS)   hold (FF)   other
   clock tree     +5.9 ps      +9.7 ps     flat skew 84.9 ps SS, 77.7 ps FF
   global route   +2.1 ps      +3.8 ps     no overflow, -12.3 / -13.2 ps before repair
   detailed route                          0 violations
   first ECO round   +32.9 ps     -0.2 ps     458 hold buffers, 18 repeaters, every signal net rerouted, 0 violations
   second ECO round                           125 hold buffers, 37 repeaters, every signal net rerouted, 3 then 0 violations
   final             +14.9 ps     -7.8 ps     GDS written; 21 pins over 320 ps (worst wire8151/A 515.9 ps)

After detailed routing the first round found 440 endpoints under 10 ps of
hold at FF (worst -57.7 ps on SI pins of the core ports' FIFOs, and 183 on
the bus interface's ``dr_data`` pins), which the estimates of the global
route had put at +3.8 ps or better, and 18 nets over 290 ps (the worst, at
656 ps, the tied ``bq_entry[4]``). The pin limits did most of their part:
4 of the 18 long nets ended at a partition pin (up to 380 ps on
``u_bus_if/bq_entry[9]``, leaving the tied bit aside), against 381 nets of up
to 1.5 ns in P39. Two partition pins remain over 320 ps on the final
database (``u_bus_if/bq_way[4]`` 349.0 ps, ``u_bus_if/bq_addr[22]`` 328.7 ps).

Each round that adds repeaters routes every signal net again, and each full
reroute makes new long nets: the second round found 37, five of them driven
by the first round's repeaters, and the final database has 21 pins over
the limit, most of them inputs of the long-wire buffers of the routing
stage's repair. The hold miss left (-7.8 ps, ``fab_snp_addr[6]`` to
``snp_addr[6]_reg``) came with the second reroute. So the ECO stage, as it
stands, does not converge on long nets: a repeater stage that keeps the
other wires in place (an incremental route that avoids ``DRT-1231``) is what
it needs next.

The flat clock skew grew from 84.9 ps at the global route to 133.8 ps at SS
(87.6 ps at FF) once extracted. The top's own registers read 383.0 to
476.3 ps (mean 427.0) against the partitions' 448.2 to 516.8 ps: the tree is
balanced on estimated wires, which read the top's tree some 40 ps slower than
extraction does, while the partitions' insertion comes from their views.

The sign-off run of this database is recorded in ``top_signoff.rst``.
