# The global router leaves a few signal nets on TopMetal2 although their
# range ends at TopMetal1 (58 short hops in run r11, most at the west
# entrance of the channel between banks 6 and 7), and the detailed router
# stops on such a guide (DRT-0155). It keeps to the guides, so it is given
# the range up to TopMetal2; the keep-out bands beside the straps stay in the
# database as obstructions.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2 -clock TopMetal1-TopMetal2
