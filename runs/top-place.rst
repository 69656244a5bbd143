top-place: first placement and global route of the top
=======================================================

This run took the top through synthesis, floorplan, scan, power grid, placement
and global route with the placed partition's abstract and timing view. The die
was 4,080 x 2,580 um, from the partition's outline of 1,650 x 1,250 um, and
placement ended with 30,027 cells. The broadcast launch registers were held in
a band 120 um tall on the centre line, across the strip's west half.

Results
-------

The functional mode met within 0.40 ns at global route. The flow's own SDC,
which leaves ``scan_en`` and ``test_mode`` free, read -3.14 ns, all of it on
paths from the test ports that no mode times.

.. code-block:: text

   groute_func_summary: setup_wns_ns -0.401  setup_tns_ns -2.45  hold_wns_ns -0.686
   Metal2          168054         53967           32.11%             0 /  2 / 56
   Metal4          411999        110788           26.89%             0 /  1 / 11
   [INFO GRT-9011] Tightest area (3542.4, 1051.2) (3571.2, 1080.0) um: 101% of what detailed routing can fill

Global route left 67 tracks of overflow on 62 gcell edges, 56 tracks on Metal2
and 11 on Metal4, all within 200 um of the strip's west edge, between the bus pins
of the south row (y from 1036 to 1231 um) and of the north row (1339 to
1382 um). The track count of ``scripts/top_congestion.py`` put both rows' bus
pins at 97% and 98% of the routable Metal3 tracks of the strip's edge.

Diagnosis
---------

The bus pins of an east partition take every second Metal3 track of its east
edge, which is the whole routable share of Metal3 there (half of it is kept
for the detailed router). Each bit then has to turn onto Metal2 or Metal4 at
the strip's edge to reach its station. The stations of both rows (978 cells)
were packed against that edge, and the launch band put 256 more registers right
beside them, so the turning wires, the stations' own pins and every broadcast
on its way out of the band met in the same columns. The fix is ``top-lane``.

Not run
-------

No clock tree and no detailed route. The partition views were those of its
placement, so the timing above rests on ideal clocks in both levels. The cell
area of this placement was not kept.
