# laypnr's tree builder spends skew on setup slack unless a limit bounds it
set clock_tree_options [list -max_skew $clock_tree_skew]
