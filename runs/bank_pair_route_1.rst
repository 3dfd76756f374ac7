bank_pair routing and finishing
===============================

The routing stage takes the clock stage's database through a global route,
setup and hold repair on the global routes, detailed routing on four threads,
an antenna check and extraction. The finishing stage fills the rows and
writes the final database, netlist, GDS and SPEF, and the views stage writes
the abstract and one Liberty view for each corner. Five runs decided the
stage. The first four are on RTL 4d9db90, the last on 85f1d6e (landing
credits as a freed-entry mask).

SRAM pins off the track grid
----------------------------

A routability check of the placed partition, run before the first detailed
route, found no access point for any of the 556 SRAM pins. The global route
had shown no overflow, since it does not look at pin access. Each SRAM pin is
a 24 nm square on M4, and the floorplan put the SRAMs on the 0.27 um row grid
alone. That left every pin centre 24 nm off the 48 nm M4 track grid, so no
track passed through any pin.

The floorplan now moves each SRAM to the nearest row that also puts its pins
on a track. Rows and M4 tracks meet every 2.16 um, so no SRAM moves by more
than about 1 um. The check then passed, and the clock stage gave +4.5 ps
setup and +6.6 ps hold.

M2 adjustment
-------------

The partition is short of horizontal tracks between the west pins and the
SRAM column. On the clock stage's database, a global route with every layer
cut by 0.25 left 1,330 edges over capacity, and cuts of 0.1 to 0.2 on M2 and
M3 still left 2 to 7. Only M2 was then tried alone, at 0.15, against no cut,
both to a detailed route:

.. list-table::
   :header-rows: 1

   * - M2 cut
     - Overflow
     - Setup at global route (ps)
     - Router violations, iterations 1 to 8
     - Routed setup (ps)
     - Routed hold (ps)
   * - 0
     - 0
     - +18.0
     - 6,413, 2,835, 1,849, 1,138, 685, 61, 19, 6
     - +28.6
     - +8.8
   * - 0.15
     - 0
     - +34.5
     - 6,643, 2,791, 1,633, 890, 478, 4, 1, 0
     - +42.2
     - +11.5

Both routes end clean. The cut sends fewer global routes over the M2 tracks
that the M1 pins need for access, and the router converged two iterations
earlier, so we keep 0.15 on M2 and no cut elsewhere. The stage stops before
detailed routing on any overflow, on setup worse than 11 ps (1% of the
period) or on a hold miss.

Shift mode and port buffers
---------------------------

The first sign-off of slack and electrical rules on a routed partition
(pin groups taken from the port widths, otherwise as above) failed twice:

::

   fail hold/shift/SS: -0.066455 ns (at least 0), u_ring_node.snapshot[36]$_DFFE_PP_/QN
        to u_ring_node.status_hold[31]$_DFFE_PP_/SI; 9 of 27089 endpoints miss
   fail port_buffers: 2 ports meet logic with no buffer or pad between: req_data[1044], req_data[174]

In shift mode the top drives ring_clk from clk, so the nine chain links
between a clk flop and a ring_clk flop are timed as one clock with the
latency difference of the two trees between them. The layout stages time
func mode only, where those links are a crossing with no hold check. The
routing stage now times shift mode beside func mode, at SS and FF, and hold
repair on the global routes covers both.

The port buffers that placement puts on every input had been bypassed by
repair, which hung some of the port's loads beside the buffer. After repair
on the global routes, each input whose net reaches anything but one buffer
gets a new buffer in front of all its loads (23 ports on RTL 4d9db90, and
scan_en on 85f1d6e). After both changes the same check passed, with +53.7 ps
setup and +2.9 ps hold.

Results
-------

Figures are on extracted wires, by the layout's own timing at SS and FF
(setup at SS, hold the worst of func and shift).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup (ps)
     - Hold (ps)
     - Router violations
     - Area (um2)
   * - first route
     - 4d9db90
     - +42.2
     - +11.5
     - 0
     - 10,114
   * - pins from port widths
     - 4d9db90
     - +33.6
     - +9.7
     - 0
     - 
   * - shift mode, port buffers
     - 4d9db90
     - +39.9
     - +8.9
     - 0
     - 10,148
   * - freed-entry credit mask
     - 85f1d6e
     - +43.1
     - +6.8
     - 0
     - 10,326

On 85f1d6e the global route used 40% of the M2 to M5 capacity with no
overflow, but 28% of the die was above what detailed routing can fill (19%
on 4d9db90), the worst spot near the west pins at y = 135 um. The router was
clean after 8 iterations. The antenna check has nothing to judge, since the
kit's LEF has no antenna rules. The whole sign-off of this layout is in the
first sign-off record.
