// Plankton-DIR slice on the bench pins

// AHB-Lite address and write data
// Copy the bus inputs in a process that waits on the interface, and drive the ports from the
// copies. Wired to the interface directly or through always_comb, the gate-level build assigned
// the unsupported-size decode net only at start-up, so writes through the virtual interface never
// changed it.
logic        bus_select;
logic [11:0] bus_address;
logic [1:0]  bus_transfer;
logic        bus_write;
logic [2:0]  bus_size;
logic [31:0] bus_write_data;

always begin
  bus_select = pins.ahb_hsel;
  bus_address = pins.ahb_haddr;
  bus_transfer = pins.ahb_htrans;
  bus_write = pins.ahb_hwrite;
  bus_size = pins.ahb_hsize;
  bus_write_data = pins.ahb_hwdata;
  @(pins.ahb_hsel, pins.ahb_haddr, pins.ahb_htrans, pins.ahb_hwrite, pins.ahb_hsize,
    pins.ahb_hwdata);
end

// a single slave, so the bus ready is the slave's own unless a case forces it
plankton_dir dut (
  .clk           (pins.clk),
  .rst_n         (pins.rst_n),
  .hclk          (pins.hclk),
  .hresetn       (pins.hresetn),
  .req_valid     (pins.req_valid),
  .req_data      (pins.req_data),
  .req_ready     (pins.req_ready),
  .ack_valid     (pins.ack_valid),
  .ack_data      (pins.ack_data),
  .ack_credit    (pins.ack_credit),
  .snp_valid     (pins.snp_valid),
  .snp_data      (pins.snp_data),
  .snp_credit    (pins.snp_credit),
  .rsp_valid     (pins.rsp_valid),
  .rsp_data      (pins.rsp_data),
  .rsp_credit    (pins.rsp_credit),
  .mem_valid     (pins.mem_valid),
  .mem_data      (pins.mem_data),
  .mem_ready     (pins.mem_ready),
  .ahb_hsel      (bus_select),
  .ahb_haddr     (bus_address),
  .ahb_htrans    (bus_transfer),
  .ahb_hwrite    (bus_write),
  .ahb_hsize     (bus_size),
  .ahb_hwdata    (bus_write_data),
  .ahb_hready    (pins.hready_force ? pins.hready_value : pins.ahb_hreadyout),
  .ahb_hreadyout (pins.ahb_hreadyout),
  .ahb_hresp     (pins.ahb_hresp),
  .ahb_hrdata    (pins.ahb_hrdata),
  .scan_en       (pins.scan_en),
  .scan_in       (pins.scan_in),
  .scan_out      (pins.scan_out)
);
