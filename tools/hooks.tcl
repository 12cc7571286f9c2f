# the tree builder trades skew for slack unless told a limit; the specification allows 0.6 ns on core_clk
proc tree_options {} { return {-max_skew 0.4} }
