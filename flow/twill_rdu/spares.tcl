# SPARES
# The top's worst path has 50 ps left, half as much again as the partition's, and its long nets run on M4
# to M7 at half the resistance of M2 and M3. Its logic lies in the 40 um spine and 5 um edge strips, where
# a set reaches only along the strip, so the wider distance saves about half the sets. The arbiters and
# the handshake registers of egress, station and ingress keep the partition's 10 um.
set spare_core_distance 30.0      ;# um, every logic cell
set spare_control_distance 10.0   ;# um, every control register
set spare_control_prefixes {
  u_egress.u_arbiter.
  u_station.u_arbiter.
  u_egress.request
  u_egress.part_egr_ready
  u_egress.chain_
  u_egress.port_valid
  u_station.credits
  u_station.upstream_request
  u_station.part_egr_ready
  u_station.chain_valid
  u_station.bc_valid
  u_station.rej_valid_out
  u_ingress.count
  u_ingress.head
  u_ingress.tail
  u_ingress.header_select
  u_ingress.port_valid
  u_ingress.read_
  u_ingress.ready_q
}
