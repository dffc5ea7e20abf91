module mdg_tb;
  task automatic test_two_tiles();
    configure_workload();
    reg_write(16'h0000, 32'h03);
    cycles(10);
    reg_write(16'h0000, 32'h03);
    sustained_window("two_tiles", 8'h03, 1'b1);
    traffic(2200, TRAFFIC_CHANGE);
    close_window();
  endtask
endmodule
