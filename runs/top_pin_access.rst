Top-level pin access to the partitions
======================================

The first detailed route of the top (revision A, tag-bank views of run P21,
bus-interface views of run P22) stopped in pin access:

.. code-block:: text

   [ERROR DRT-0418] pins off the routing grid (banks 0, 2, 3 and the bus interface)
   [ERROR DRT-0073] No access point for u_bank0/bq_addr[0]
   [ERROR DRT-0073] No access point for u_bus_if/dout_data[12]

The partitions' origins (16, 164, 238 and 320 um) were off the 48 nm grid
that the M4 and M5 tracks share in the top and in the partitions. The top's
floorplan now rounds every partition origin to that grid, which cleared
DRT-0418.

DRT-0073 had two causes. Pin access stops at the first pin of a partition
that it cannot reach, so only one pin of each was named, while every edge pin
failed:

- Both partitions placed their clock pin centred on the south edge as an M5
  shape 0.048 x 0.4 um, which reached 0.2 um below the outline
  (``RECT 35.976 -0.2 36.024 0.2`` in the bank's LEF). With
  ``-bloat_occupied_layers``, ``write_abstract_lef`` writes one obstruction
  per layer as large as the block's bounding box, so M1 to M6 were blocked
  from y = -0.2 um, over the 0.084 um deep pins of the south edge, and no
  wire could leave them. With the obstructions moved to y = 0 the bank's pins
  were reached.
- In the bus interface, ``dout_data[12]`` lay 0.032 um from the clock pin. An
  M5 shape wider than 0.025 um needs 0.072 um of space, so no access shape
  fitted on that pin.

Trimming the obstructions in the top's database had changed nothing, since a
partition's master is frozen there and ``dbBox_destroy`` on it does nothing.

The fix is in the partitions' floorplan: the clock pin is one track wide
(0.024 x 0.2 um), on an M5 track, inside the outline, and no pin takes the
tracks within 0.5 um of it. The view stage now stops (FLW 60) when a
block's shapes pass its outline; it failed on the old bank floorplan and
passes on the new one. With abstracts made that way, a pin-access run of the
whole top gave no DRT-0073 and no DRT-0418 (``#macroNoAp 0``, 182 s). Those
abstracts were edited by hand from the new floorplans to try the fix; the
partitions are being rebuilt with it, and the top's detailed route has not
run yet.

Run P25 rebuilt the tag bank on the new floorplan. Its abstract has the
clock pin at ``RECT 36 0 36.024 0.2`` and its obstructions start at y = 0, and
the whole sign-off run gave the same verdict as P23 (every check but mutants
passes): setup +35.8 ps at SS, hold +5.6 ps at FF, clock latency 259 ps and
skew 37 ps, IR drop 0.27%, power 16.89 mW.
