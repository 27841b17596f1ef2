# Layout tool settings of the top's ECO stage

# Repairs take only the limits of the libraries and constraints: the tool
# otherwise also buffers every net over a hardened block against crosstalk,
# which no limit asks for (946 nets at the top)
proc repair_limits_only {} {
  set_signoff_parts -noise_cures 0
}
