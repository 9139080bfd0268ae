# host_ingress.sv with the reset of the outstanding-request count removed:
# the count then stays unknown and reaches host_req_ready once the core is up.
/^ *held_count <= 5'd0;$/d
