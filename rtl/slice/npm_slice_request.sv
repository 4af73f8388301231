module npm_slice_request (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,

  input  logic [132:0] head,
  input  logic         available,
  input  logic         slot_valid,
  input  logic [6:0]   slot_id,
  input  logic         credit_ok,
  output logic         pop,

  input  logic         config_go,
  input  logic         config_write,
  input  logic [2:0]   config_target,
  input  logic [7:0]   config_index,
  input  logic [63:0]  config_wdata,

  input  logic         sweep_active,
  input  logic [7:0]   sweep_addr,

  output logic [3:0]   way_en,
  output logic         way_we,
  output logic [7:0]   way_addr,
  output logic [33:0]  way_wdata,
  output logic         desc_en,
  output logic         desc_we,
  output logic [7:0]   desc_addr,
  output logic [63:0]  desc_wdata,

  output logic         s1_valid,
  output logic [132:0] s1_header,
  output logic [6:0]   s1_slot
);

  logic [7:0] window_index;
  logic [15:0] tag;
  logic [7:0] set_index;

  // parse
  assign window_index = head[10:3];
  assign tag          = head[26:11];
  assign set_index    = window_index ^ tag[7:0] ^ tag[15:8];

  // configuration and the sweep take the memories ahead of headers
  assign pop = available & slot_valid & credit_ok & ~config_go & ~sweep_active & ~bist_en;

  // match ways
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_en[way] = sweep_active | pop | (config_go & (config_target == 3'(way)));
    end
  end

  assign way_we = sweep_active | (config_go & config_write);

  always_comb begin
    if (sweep_active) begin
      way_addr  = sweep_addr;
      way_wdata = '0;
    end else if (config_go) begin
      way_addr  = config_index;
      way_wdata = config_wdata[33:0];
    end else begin
      way_addr  = set_index;
      way_wdata = config_wdata[33:0];
    end
  end

  // descriptors
  assign desc_en = sweep_active | pop | (config_go & (config_target == 3'd4));
  assign desc_we = way_we;

  always_comb begin
    if (sweep_active) begin
      desc_addr  = sweep_addr;
      desc_wdata = '0;
    end else if (config_go) begin
      desc_addr  = config_index;
      desc_wdata = config_wdata;
    end else begin
      desc_addr  = window_index;
      desc_wdata = config_wdata;
    end
  end

  // s1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    s1_header <= head;
    s1_slot   <= slot_id;
  end

endmodule
