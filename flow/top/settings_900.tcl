# Engine top at 900 MHz: settings that differ from the released grade, by stage

# Placement
# The grade keeps the released top's 66 spare groups, which its own cell count would make 65, so
# that the spare positions of the integration notes hold for both grades.
set spare_group_count 66

# Clock trees
# The scan enable tree keeps the sizes that the tree builder gives it.
set enable_tree_fixed 1
