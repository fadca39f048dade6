# The 1 GHz speed grade is a drop-in for l2dl: the same outline, the same pin
# table and the same floorplan, so it keeps l2dl's settings.
