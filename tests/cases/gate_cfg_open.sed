43s/| cfg_open |/| 8'd0 |/
