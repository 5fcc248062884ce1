module splitter (axi_arready,
    clk_fabric,
    clk_panel,
    clk_ring,
    panel_valid,
    axi_arid,
    ring_in_data);
 input axi_arready;
 input clk_fabric;
 input clk_panel;
 input clk_ring;
 output panel_valid;
 output [1:0] axi_arid;
 input [1:0] ring_in_data;
endmodule
