S10: the fabric reset's release registered
==========================================

Run S9's sign-off failed setup by 3.7 ps on the leg from
``u_fabric_reset/hold_count[1]`` to ``u_relay_east``, and run S8 left it at
+19.6 ps in flat timing at SS. At S8's global route the leg read -61.1 ps in
the flow::

     109.9 1019.2 v u_fabric_reset/hold_count[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      37.6 1056.8 ^ u_fabric_reset/_224_/CON (HAxp5_ASAP7_75t_R)
       ... four more HAxp5 and INVx1 pairs ...
      47.8 1326.4 v u_fabric_reset/_153_/Y (INVx3_ASAP7_75t_R)
      70.6 1397.0 v u_fabric_reset/_159_/Y (AND3x4_ASAP7_75t_R)
      93.0 1490.0 v place6433/Y (BUFx12f_ASAP7_75t_R)
     ... three more buffers of 103 to 116 ps ...
      12.9 1837.3 v u_relay_east/data_out$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

Synthesis took the counter's compare from the decrementer's half-adder carry
chain, so the one-cycle leg to the relay copies began with about 380 ps of
logic in the west strip before 430 ps of buffered wire. Commit eb537bf
registers the release condition from the counter's and the mask flag's next
state (``hold_pending``), so the leg starts at the synchronizers and
``hold_pending`` with an AND3. The assertion is still combinational from the
synchronizer outputs and the release comes in the same cycle, so A+4 and E+36
stay. signoff's bench (reset tests alone, in mid-traffic, during the hold and
with an access in the first accepted cycle; the model comparison), coverage
and mutants pass at the section level.

S10 built the top alone from synthesis at 4 threads on run S8's tile
(copied and stamped), then ``make flat-slacks`` on its netlist with S8's tile
netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - relay leg, setup at SS
     - S8
     - S10
   * - ``u_relay_east``, flow at global route
     - -15.8 ps (S9: -61.1)
     - +46.4 ps
   * - ``u_relay_east``, flat timing
     - +19.6 ps
     - +65.3 ps
   * - ``gen_relay[6]`` and ``[7]``, flat timing
     - +43.3, +43.6 ps
     - +94.3, +94.3 ps

The leg's four buffers came out as BUFx5, BUFx5, BUFx3 and BUFx2 (at global
route 94.5, 125.6, 129.6 and 142.3 ps), because the flow stopped repairing at
its own 25 ps margin. Since the leg must keep 60 ps at SS, commit ee0a900
gives the relay clock pins 60 ps more setup uncertainty in the top's flow
constraints only; on S10's global route database the 42 pins match and
``gen_relay[6]`` reads +11.1 ps instead of +71.0 ps.

Against S8 (``make flat-slack-compare``), 10,269 endpoints reached from
outside their own tile matched by name, 30 are new. Those whose setup fell by
more than 20 ps all keep at least 168.8 ps; the largest groups::

    lowest count  largest  group (from -> to)
     168.8     7    671.9  port scan_in -> u_edge_west
     174.0   512    214.6  u_aon -> port wb_out_data
     187.0    16     30.3  port eb_in_data -> u_edge_west
     389.3   195    200.8  u_edge_east -> u_edge_east
     473.3   102    136.3  u_edge_west -> u_edge_west

The scan-in falls come from the west strip's chain order, which the new
``hold_pending`` flop changed, and the clamp paths from ``u_aon`` from the
placement of their buffer tree; neither is near its limit. The top was not
signed off in S10.
