# laypnr's repairs also buffer nets against crosstalk, which no limit of this project asks for and which
# took 17,000 buffers at one top, so those cures stay off. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Layer range of single nets, for the clock trunk.
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
