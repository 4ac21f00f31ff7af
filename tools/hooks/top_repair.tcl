# Top repair: tool settings

# Keep a buffer on every top port through the repairs, which the sign-off
# asks for at each port that switches.
set_opt_config -keep_port_buffers 1
