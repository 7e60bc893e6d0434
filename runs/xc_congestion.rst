Congestion of the top's global routes
=====================================

The top routes its signals on M2 to M7. The east-west buses between the
partitions, the band and the TSI row run on M6, and M7 takes their
north-south jogs. To see where these layers fill up, we read the router's
gcell grid from the global-route database of the top's layout of run S3,
which the stage saves after its repair on global routes, and drew a map of
each layer.
``make xc-congestion`` runs ``scripts/congestion_map.tcl`` in a session of
the layout tool and ``scripts/congestion_map.py`` on the tables that it
writes, into ``checks/congestion/`` of the build folder.

Method
------

The router leaves the capacity and usage of every gcell and layer in the
database's gcell grid, here 859 by 333 gcells of 0.57 um, and the script
reads them back as they are. Nothing is routed again. Capacity is the
number of the layer's tracks through the gcell (9 on M6 and M7 in most
gcells). Usage
counts the tracks that the global routes take, together with the tracks
that no route may use: obstructions, supply straps, and the quarter of
each layer that the stage's layer adjustment keeps for the detailed
router. A gcell without wires therefore reads 3 of 9 on M6, as 7,098 of
9,604 gcells inside the keep-out do. Every gcell of M2 to M5 over a
partition or the keep-out reads full, and so does every gcell of M2 to M4
over a TSI macro. A gcell above 100% has global routes in that reserved
quarter.

The regions are found by query. The TSI row is the bounding box of the
eight ``fakeram7_256x256`` instances, the partitions are the bounding box
of the four ``orewa_port`` instances, and the band lies between the two.
A gcell belongs to the region that holds its centre, so the channels
between the macros and between the partitions count with their row.
Gcells that touch a supply strap of the top, or a supply pin of a macro or
partition on the same layer, are also counted apart, because much of
their capacity is metal that no signal can use.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - gcells
   * - TSI row
     - 2.4 to 425.0
     - 93.5 to 177.5
     - 109,074
   * - band
     - 2.4 to 457.7
     - 58.3 to 93.5
     - 49,538
   * - partitions
     - 32.0 to 457.7
     - 7.6 to 58.3
     - 66,483

Results
-------

The mean and maximum are taken over the ratio of usage to capacity of
each gcell. The last two columns count gcells above 90% and 100%, and the
column between them says how many of those above 90% touch supply metal.

.. list-table::
   :header-rows: 1

   * - region
     - layer
     - mean
     - max
     - above 90%
     - of these on supply metal
     - above 100%
   * - TSI row
     - M6
     - 67.9%
     - 125.0%
     - 21,859
     - 9,501
     - 1,730
   * - TSI row
     - M7
     - 55.9%
     - 111.1%
     - 5,397
     - 4,042
     - 8
   * - band
     - M6
     - 81.2%
     - 122.2%
     - 17,800
     - 5,001
     - 493
   * - band
     - M7
     - 54.2%
     - 112.5%
     - 1,909
     - 1,743
     - 10
   * - partitions
     - M6
     - 60.2%
     - 111.1%
     - 10,604
     - 9,192
     - 96
   * - partitions
     - M7
     - 47.1%
     - 122.2%
     - 2,945
     - 2,440
     - 66
   * - whole die
     - M6
     - 64.9%
     - 125.0%
     - 57,165
     - 26,808
     - 2,460
   * - whole die
     - M7
     - 50.7%
     - 122.2%
     - 11,562
     - 9,530
     - 84

A few lines of ``summary.tsv``::

   region  layer  gcells  mean   max    over_90  over_100  supply  supply_over_90
   tsi_row M6     109074  0.679  1.250  21859    1730      25970   9501
   band    M6     49538   0.812  1.222  17800    493       9588    5001

M6 is the fuller layer in every region, and the band is the fullest
region, with 36% of its M6 gcells above 90%. The gcells above 100% on M6
are not spread over the die. 2,333 of the 2,460 lie in a strip from
x = 180 to 240 um. It starts over the north part of ``u_port1`` (from
y = 34 um), crosses the band over the two map banks (x = 185.4 to
235.0 um) and goes on north across the TSI row, along the east part of
``g_egress[1]`` and the west part of ``g_ingress[2]``. The highest ratio,
a usage of 10 against a capacity of 8, is at (198.4, 149.9) um.

On M7 most gcells above 90% touch supply straps (4,042 of 5,397 in the
TSI row and 1,743 of 1,909 in the band), so the layer has room left for
north-south jogs. Its 66 gcells above 100% in the partitions lie along
the north edge of ``u_port1`` below the map banks (x = 185 to 233 um,
y = 48 to 58 um).

.. figure:: xc_congestion_layers.png

   Usage over capacity of M2 to M7, one pixel for two by two gcells with
   the worse of them shown. White boxes are the partitions, the TSI and
   map macros and the keep-out, and the regular stripes are supply straps.
   Grey would mark a gcell without capacity, and there is none.

``xc_congestion_M6.png`` and ``xc_congestion_M7.png`` show the two upper
layers at one pixel per gcell.

Cross-checks
------------

A fresh global route of the same database in a session (M2 to M7, the
same 25% adjustment, without timing) gave per-layer usage within 1.4% of
the stored grid, and a gcell-by-gcell correlation of 0.98 on M6 and 0.96
on M7. Its report counted 2,624 M6 gcell edges above the adjusted
capacity and found free tracks on all of them. The run's final database
holds the same grid, and the table written from it is identical, so the
detailed route and the repair after it do not refresh the grid.

Not checked
-----------

- The map shows global routes. How closely the detailed routes followed
  them is not measured here. Run S3 ended with no DRC errors.
- Usage cannot be split per gcell into wires, reserve and obstructions.
  The supply count marks every gcell that supply metal touches, also
  where a strap takes only part of its tracks.
- The nets that fill the M6 strip were not traced, and the guides were
  not counted as a second source.
- The script's error for a database without a gcell grid was not run,
  since no such database was at hand. The drawing script's failure on a
  grid without capacity was (``make xc-congestion-case`` on
  ``tests/cases/congestion_unrouted.tsv``).
- ``summary.tsv`` also lists M2 to M5, which read close to 100% over the
  macros and partitions because of their obstructions. They are left out
  above.
