# Clock tree with the layout tool's skew bound

# Bound the skew with the tree builder's own option, since laypnr otherwise
# spends skew on timing
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root -max_skew $tree_skew
