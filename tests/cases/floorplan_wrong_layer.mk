# Settings that route signals on met5, which the floorplan check must refuse
# expect: signal layers are met1-met5
export MAX_ROUTING_LAYER = met5
