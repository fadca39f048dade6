# The 1 GHz speed grade is a drop-in for l2dl: the same outline, the same pin
# table and the same floorplan, so it keeps l2dl's settings but the one below.

# placement
# Port buffers within 5 um of their pins. In run r41 the timing-driven
# placement left the stream inputs' buffers up to 48 um inside, and on those
# nets the hand-off model's setup arcs read up to 0.53 ps optimistic against
# the block's own. l2dl and l2dl_dual keep their released layouts.
set port_buffer_reach 5
