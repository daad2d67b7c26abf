module oatmeal_chip (clk_core,
    clk_host,
    clk_nand,
    clk_ring,
    host_rready,
    host_rvalid,
    host_wready,
    host_wvalid,
    nand_ale,
    nand_cle,
    nand_dqs,
    nand_re_n,
    nand_we_n,
    nand_wp_n,
    ring_sdi,
    ring_sdo,
    ring_upd,
    rst_n,
    scan_en,
    test_mode,
    host_data,
    nand_ce_n,
    nand_io,
    nand_rb_n);
 input clk_core;
 input clk_host;
 input clk_nand;
 input clk_ring;
 input host_rready;
 output host_rvalid;
 output host_wready;
 input host_wvalid;
 output nand_ale;
 output nand_cle;
 inout nand_dqs;
 output nand_re_n;
 output nand_we_n;
 output nand_wp_n;
 input ring_sdi;
 output ring_sdo;
 input ring_upd;
 input rst_n;
 input scan_en;
 input test_mode;
 inout [15:0] host_data;
 output [1:0] nand_ce_n;
 inout [7:0] nand_io;
 input [1:0] nand_rb_n;

endmodule
