// LLR bank ports shared by the inner decoder (through pi) and the outer side (by bank address)
module interleaver
  import ppmrx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         inner_rd_en,
  input  logic [SYMBOL_INDEX_BITS-1:0] inner_rd_index,
  output logic [4*LLR_BITS-1:0]        inner_apriori,
  input  logic                         inner_wr_en,
  input  logic [SYMBOL_INDEX_BITS-1:0] inner_wr_index,
  input  logic [4*LLR_BITS-1:0]        inner_extrinsic,

  input  logic [7:0]                   outer_rd_en,
  input  logic [7:0]                   outer_wr_en,
  input  logic [LLR_ADDR_BITS-1:0]     outer_addr  [8],
  input  logic [2:0]                   outer_lane  [8],
  input  logic [LLR_BITS-1:0]          outer_wdata [8],
  output logic [LLR_BITS-1:0]          outer_rdata [8],

  output logic [7:0]                   bank_rd_en,
  output logic [7:0]                   bank_wr_en,
  output logic [LLR_ADDR_BITS-1:0]     bank_addr  [8],
  output logic [2:0]                   bank_lane  [8],
  output logic [LLR_BITS-1:0]          bank_wdata [8],
  input  logic [LLR_BITS-1:0]          bank_rdata [8]
);

  // two address stages, then the port register
  localparam int ADDRESS_STAGES = 2;

  logic [11:0] read_step [4];
  logic [11:0] write_step [4];

  interleaver_address u_read_address (
    .clk    (clk),
    .rst_n  (rst_n),
    .symbol (inner_rd_index),
    .step   (read_step)
  );

  interleaver_address u_write_address (
    .clk    (clk),
    .rst_n  (rst_n),
    .symbol (inner_wr_index),
    .step   (write_step)
  );

  // requests that wait for the addresses, outer ones too so that every port has one depth
  logic                     read_valid [ADDRESS_STAGES];
  logic                     write_valid [ADDRESS_STAGES];
  logic [4*LLR_BITS-1:0]    write_data [ADDRESS_STAGES];
  logic [7:0]               outer_rd_delay [ADDRESS_STAGES];
  logic [7:0]               outer_wr_delay [ADDRESS_STAGES];
  logic [LLR_ADDR_BITS-1:0] outer_addr_delay [ADDRESS_STAGES][8];
  logic [2:0]               outer_lane_delay [ADDRESS_STAGES][8];
  logic [LLR_BITS-1:0]      outer_wdata_delay [ADDRESS_STAGES][8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '{default: 1'b0};
      write_valid <= '{default: 1'b0};
      write_data <= '{default: '0};
      outer_rd_delay <= '{default: '0};
      outer_wr_delay <= '{default: '0};
      for (int s = 0; s < ADDRESS_STAGES; s++) begin
        outer_addr_delay[s] <= '{default: '0};
        outer_lane_delay[s] <= '{default: '0};
        outer_wdata_delay[s] <= '{default: '0};
      end
    end else begin
      read_valid[0] <= inner_rd_en;
      write_valid[0] <= inner_wr_en;
      write_data[0] <= inner_extrinsic;
      outer_rd_delay[0] <= outer_rd_en;
      outer_wr_delay[0] <= outer_wr_en;
      outer_addr_delay[0] <= outer_addr;
      outer_lane_delay[0] <= outer_lane;
      outer_wdata_delay[0] <= outer_wdata;
      for (int s = 1; s < ADDRESS_STAGES; s++) begin
        read_valid[s] <= read_valid[s-1];
        write_valid[s] <= write_valid[s-1];
        write_data[s] <= write_data[s-1];
        outer_rd_delay[s] <= outer_rd_delay[s-1];
        outer_wr_delay[s] <= outer_wr_delay[s-1];
        outer_addr_delay[s] <= outer_addr_delay[s-1];
        outer_lane_delay[s] <= outer_lane_delay[s-1];
        outer_wdata_delay[s] <= outer_wdata_delay[s-1];
      end
    end
  end

  // port registers, with inner reads on A0..A3 and inner writes on B0..B3 (bit k in bank k)
  localparam int LAST = ADDRESS_STAGES - 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= '0;
      bank_wr_en <= '0;
      bank_addr <= '{default: '0};
      bank_lane <= '{default: '0};
      bank_wdata <= '{default: '0};
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_rd_en[b] <= outer_rd_delay[LAST][b];
        bank_wr_en[b] <= outer_wr_delay[LAST][b];
        bank_addr[b] <= outer_addr_delay[LAST][b];
        bank_lane[b] <= outer_lane_delay[LAST][b];
        bank_wdata[b] <= outer_wdata_delay[LAST][b];
      end
      for (int k = 0; k < 4; k++) begin
        if (read_valid[LAST]) begin
          bank_rd_en[k] <= 1'b1;
          bank_wr_en[k] <= 1'b0;
          bank_addr[k] <= read_step[k][11:3];
          bank_lane[k] <= read_step[k][2:0];
        end
        if (write_valid[LAST]) begin
          bank_rd_en[4+k] <= 1'b0;
          bank_wr_en[4+k] <= 1'b1;
          bank_addr[4+k] <= write_step[k][11:3];
          bank_lane[4+k] <= write_step[k][2:0];
          bank_wdata[4+k] <= write_data[LAST][LLR_BITS*k +: LLR_BITS];
        end
      end
    end
  end

  // read data register at this end of each bank's return path
  logic [LLR_BITS-1:0] returned [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '{default: '0};
    end else begin
      returned <= bank_rdata;
    end
  end

  assign outer_rdata = returned;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      inner_apriori[LLR_BITS*k +: LLR_BITS] = returned[k];
    end
  end

endmodule
