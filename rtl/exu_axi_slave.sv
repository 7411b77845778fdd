module exu_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_logic_rst_n,
  input  logic        axi_port_rst_n,
  input  logic        reset_idle,
  input  logic        core_run,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_address_valid,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_address_valid
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic ready_enable;
  logic address_full;
  logic data_full;
  logic read_full;
  logic address_accept;
  logic data_accept;
  logic read_accept;
  logic write_perform;

  // ready_enable samples every stage of both reset pipelines at each axi edge. the early stages fall at least
  // one core cycle before the logic behind the port is reset, so the ready outputs are low throughout either
  // reset. axi_port_rst_n is the port's reset as taken at the last axi edge, so the ready outputs fall right
  // after the first axi edge that takes the port low.
  always_ff @(posedge axi_clk) begin
    ready_enable <= reset_idle;
  end

  assign s_axi_awready = ready_enable && axi_port_rst_n && !address_full && !s_axi_bvalid;
  assign s_axi_wready = ready_enable && axi_port_rst_n && !data_full && !s_axi_bvalid;
  assign s_axi_arready = ready_enable && axi_port_rst_n && !read_full && !s_axi_rvalid;

  assign address_accept = s_axi_awvalid && s_axi_awready;
  assign data_accept = s_axi_wvalid && s_axi_wready;
  assign read_accept = s_axi_arvalid && s_axi_arready;
  assign write_perform = address_full && data_full;

  // write address and data
  always_ff @(posedge axi_clk) begin
    if (!axi_logic_rst_n) begin
      address_full <= 1'b0;
    end else if (address_accept) begin
      address_full <= 1'b1;
    end else if (write_perform) begin
      address_full <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_accept) begin
      write_address <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_logic_rst_n) begin
      data_full <= 1'b0;
    end else if (data_accept) begin
      data_full <= 1'b1;
    end else if (write_perform) begin
      data_full <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (data_accept) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // the core registers take the write in the core cycle that ends with this axi edge
  assign write_request = write_perform && axi_logic_rst_n && core_run;

  // write response
  always_ff @(posedge axi_clk) begin
    if (!axi_logic_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_perform) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= (core_run && write_address_valid) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read address
  always_ff @(posedge axi_clk) begin
    if (!axi_logic_rst_n) begin
      read_full <= 1'b0;
    end else begin
      read_full <= read_accept;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // read data and response
  always_ff @(posedge axi_clk) begin
    if (!axi_logic_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_full) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= (core_run && read_address_valid) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_full) begin
      s_axi_rdata <= (core_run && read_address_valid) ? read_data : 32'd0;
    end
  end

endmodule
