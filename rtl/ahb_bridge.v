// AHB-Lite access to the configuration registers through a toggle handshake from hclk into clk.
module ahb_bridge (
    input         hclk,
    input         ahb_hresetn,
    input         main_reset_hclk_n,
    input         clk,
    input         main_reset_n,
    input         ahb_reset_clk_n,
    input         scan_en,

    // AHB-LITE
    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [2:0]  ahb_hburst,
    input  [3:0]  ahb_hprot,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output        ahb_hreadyout,
    output [31:0] ahb_hrdata,
    output        ahb_hresp,

    // REGISTER ACCESS
    output        reg_req,
    output        reg_write,
    output [9:0]  reg_addr,
    output [31:0] reg_wdata,
    input  [31:0] reg_rdata,
    input         reg_error
);

    // HANDSHAKE
    wire        request_toggle;
    wire [9:0]  request_address;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        slave_ready;
    wire        acknowledge_toggle;
    wire        target_ready;
    wire [31:0] response_rdata;
    wire        response_error;

    // HCLK HALF
    // Burst type and protection are accepted and ignored, every access is a single word.
    ahb_slave u_ahb_slave (
        .hclk               (hclk),
        .ahb_hresetn        (ahb_hresetn),
        .main_reset_hclk_n  (main_reset_hclk_n),
        .scan_en            (scan_en),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .slave_ready        (slave_ready),
        .acknowledge_toggle (acknowledge_toggle),
        .target_ready       (target_ready),
        .response_rdata     (response_rdata),
        .response_error     (response_error)
    );

    // CLK HALF
    bridge_target u_bridge_target (
        .clk                (clk),
        .main_reset_n       (main_reset_n),
        .ahb_reset_clk_n    (ahb_reset_clk_n),
        .scan_en            (scan_en),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .slave_ready        (slave_ready),
        .acknowledge_toggle (acknowledge_toggle),
        .target_ready       (target_ready),
        .response_rdata     (response_rdata),
        .response_error     (response_error),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_error          (reg_error)
    );

endmodule
