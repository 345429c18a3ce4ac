# SPARES
# A spare at 20 um adds at most 40 um of M2 and M3 to a patched path, about 7 fF and 20 ps at SS, inside
# the 33 ps that the partition's worst path has left. Control registers sit on the worst paths (ingress to
# scheduler), so their spares stand at half that distance.
set spare_core_distance 20.0      ;# um, every logic cell
set spare_control_distance 10.0   ;# um, every control register
set spare_control_prefixes {
  u_scheduler.
  u_ingress.
  u_egress.
}
