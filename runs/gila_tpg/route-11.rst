Crossbar spread over the exit channel and the stock derating (gila_tpg-route-11)
===============================================================================

Run ``gila_tpg-route-11`` and the global routes beside it tried two of the
causes that run record ``route-09`` left open: the crossbar's cells packed
into the exit channel east of the band, and the global router's light
derating of ``met1`` and ``met2``, which lets it lay through-wires on the pin
layers among those cells. Every global route below ran on one database
with 8 or 4 threads and up to 30 rip-up iterations, and was stopped there
or finished with overflow. Detailed routing was not started from any of
them.

Slices in regions of their own
------------------------------

Each of the 11 slices was given a region of the exit channel, five west of
the band (133 x 285 um each) and six east of it (121 x 285 um), with the map
registers and their read-back select in the band between them. That puts
each slice's 1,137 cells (13,700 um2 with its output registers) at 36 to
40% of its region, against about half in the compact placement.

The global placer could not take the regions. It counts the tool's
blockage over the notch (1.08 mm2, system-reserved, so it cannot be taken
off) against every region's free area:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: crossbar_slice_0
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density -0.0100.

The slices were then placed with the rest and moved into their regions
after global placement. Kept in the database as regions, they made the
legalizer's own check fail (``DPL-0008 Region placement check failed (85)``
and ``DPL-0033``), so they were dropped after the move. A linear map of each
slice's spread packed most slices into stripes a fifth of their regions'
width, and a map by each cell's rank in x and y spread them evenly.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - Derating on met1 to met4
     - Overflowed gcell edges
     - Wirelength (m)
   * - compact crossbar (clock tree of ``route-07``)
     - 0.1
     - 240 (record ``route-07``)
     -
   * - compact crossbar
     - 0.6, 0.45, 0.2, 0.15
     - 45,310 after 15 iterations
     - 6.35
   * - slices spread over the exit channel
     - 0.6, 0.45, 0.2, 0.15
     - 68,303 after 30 iterations
     - 7.82
   * - slices spread over the exit channel
     - 0.1
     - 7,532 after 30 iterations
     - 6.48

Spreading the slices added about 18% of wire and more overflow than it
relieved. Each map bit drives the same slot's first select stage in all 11
slices, so with the slices side by side over 1,700 um every one of the 160
map nets spans the exit channel, and the output registers of the western
slices send their 160 bits back across the band and the whole eastern part
of the channel. The overflow moved over the west banks (links, lookup
addresses and read logic between the west margin and the band, whose
channels the crossbar's wires now took) and into the western exit channel.
With the stock derating or more, the overflow grows over every bank row,
because the
60 um channels between the bank rows carry the links' and read logic's
wires from the west margin to the band.

``set_global_routing_region_adjustment`` over the exit channel and the band
(0.6 on ``met1``, 0.45 on ``met2``, 0.1 elsewhere) gave the router more
capacity than the layers have (``met1`` 8,579,961 and ``met2`` 26,303,914
against 902,695 and 758,193 in the resource table), so its result is not
used. In the flow (``route-11``, with the table read return and the map
read-back select in the band) the same adjustment left the global route
with overflow after 30 iterations, and the router then dropped the clock
nets' non-default rules one net at a time and started its iterations again
(``GRT-0273``). The run was stopped there.

What followed
-------------

The crossbar stays compact, as the global placer puts it, inside the band,
the exit channel east of it and the spine. The global router derates
``met1`` to ``met4`` by 0.1. Two changes from this run stay: the table read
word comes back down the band one bank row at a time (32 wires between
rows, in place of up to 128), and each read clock gate is moved up the
tree by its registers' excess over the core's mean arrival. Run
``route-12`` is the route with both.

Not checked: detailed routing of any of these global routes, and the
regions' effect on timing.
