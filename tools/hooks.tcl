# the tree builder trades skew for slack unless told a limit; the specification allows 0.6 ns on core_clk.
# it also aims its leaves at the constraints' clock-path limit where one is set (0.5 ns, which gave 161 ps
# at tt on clk_bp's registers against sign-off's 150 ps in release 1.5's first build), so the aim is set
# back to about the libraries' own pace, 143 ps at ss in release 1.4
proc tree_options {} { return {-max_skew 0.4 -max_slew 0.15} }
