# laypnr's repairs also buffer nets against the noise that their neighbours throw on them
# (RSZ-9972), which no sign-off limit asks for. At the tile that strung 8,600 buffers along
# the band on the global routes and left setup 230 ps worse, so a level can turn it off.
if {[env_list NOISE_CURES] eq "0"} {
  set_signoff_parts -noise_cures 0
}
