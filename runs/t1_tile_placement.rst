T0 and T1: tile placement at 1.0 GHz
====================================

Both runs took ``srf_tile`` from synthesis through detailed placement with
the scan flops swapped in (``SDFHx1``), 12 clock gates, SS and FF libraries
loaded together, 5% OCV and 30 ps setup uncertainty. The core is 94.176 x
78.300 um (die 96.336 x 80.460 um), sized for 50% of the scan netlist's area.

T0 missed by 66.6 ps. Every failing endpoint was a scan enable pin::

    global place report_wns
    wns max -65.86
    global place report_tns
    tns max -68836.54

``repair_design`` had buffered the 4,701-load ``scan_en_in`` net as chains of
BUFx3 and BUFx5 cells at about 130 ps a stage. The same database met
functional timing with +90 ps, so the cause was the enable net, not the
datapath. A setup repair after resizing inserted no buffers in 5.5 minutes and
was dropped.

For T1 the flow removes the placer's buffers on that net after global
placement and builds a two-level tree: 96 leaf buffers (BUFx6f, one for each
bin of an 8 x 12 grid) under 8 column buffers. The enable paths went to +84 to
+123 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - T0
     - T1
   * - WNS at SS, ``func`` (ps)
     - -66.6
     - +84.9
   * - TNS at SS (ps)
     - -68,837
     - 0
   * - worst register path (ps)
     -
     - +114.5
   * - hold at FF, ideal clock (ps)
     -
     - +14.6
   * - placed cells
     -
     - 28,169
   * - utilization of the core
     - 51%
     - 52.1%

The worst functional path in T1 is a hop 3 ``east_out_data`` flop through an
inverter and the port buffer to ``eb_out_data`` (229 ps against 320 ps). The
worst register path runs from ``gen_hop[0].u_hop/rd1_stream_q[1]`` through
the decode and the AND-OR tree to an operand register at 814 ps. Neither needs
an RTL change. The global-route estimate of our own session showed no
overflow at 35% usage.

Not checked in these runs: the clock tree (hold is with ideal clocks), scan
stitching (every scan input loops to its own flop), routing and IR drop. The
hop registers are placed in their hop stripe (98.8%) but not in their bit
band (20%), which routing will judge.
