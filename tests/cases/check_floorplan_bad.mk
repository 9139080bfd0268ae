# Deliberately bad flow settings for scripts/check_floorplan: another starting
# utilization and aspect, and signals allowed up to M8.
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 1.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
