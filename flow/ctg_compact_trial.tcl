# OUTLINE TRIAL
# The derivative in an outline 5.5 um wider and 5.4 um taller, to show
# whether the clock tree's margins hold between outlines a few microns
# apart
set area_growth 1.211
