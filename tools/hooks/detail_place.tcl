# Slice repair: tool settings

# Keep a buffer on every port, which the sign-off asks for at each port that
# switches. Without this the repairs take out port buffers that do not pay.
set_opt_config -keep_port_buffers 1
