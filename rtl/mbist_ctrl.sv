// Memory BIST controller: one March C- run on all twelve macros at once.
// A request from AHB-Lite or the TAP is taken only while no run is going and the
// decoder is idle, the AHB-Lite one winning a tie, and every request is answered on
// accepted_* one cycle later. The run broadcasts one operation per cycle to the
// wrappers' slices over 1,024 addresses, with idle cycles around each change of
// A_BIST_EN, and the slices report a fail flag and the first failing address.
module mbist_ctrl
  import ppmrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        req_ahb,
  input  logic                        req_tap,
  input  logic                        decoder_idle,
  output mbist_cmd_t                  cmd,
  input  mbist_result_t               result [MACROS],
  output logic                        running,
  output logic                        done_event,
  output logic                        accepted_ahb,
  output logic                        accepted_tap,
  output logic [BIST_STATUS_BITS-1:0] status
);

  localparam int ELEMENTS = 6;
  localparam logic [BIST_ADDR_BITS-1:0] LAST_ADDR = '1;

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } phase_t;

  // arbitration
  logic free;
  logic start;
  logic take_ahb;
  logic take_tap;

  assign free = !running && decoder_idle;
  assign take_ahb = req_ahb && free;
  assign take_tap = req_tap && free && !req_ahb;
  assign start = take_ahb || take_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_ahb <= 1'b0;
      accepted_tap <= 1'b0;
    end else begin
      accepted_ahb <= take_ahb;
      accepted_tap <= take_tap;
    end
  end

  // sequence state
  phase_t                    phase;
  logic [2:0]                step;
  logic [2:0]                element;
  logic                      second;
  logic [BIST_ADDR_BITS-1:0] addr;

  logic descending;
  logic single;
  logic first_write;
  logic read_value;
  logic element_end;

  // w0 | r0 w1 | r1 w0 | down r0 w1 | down r1 w0 | down r0
  assign descending = element >= 3'd3;
  assign single = (element == 3'd0) || (element == 3'd5);
  assign first_write = element == 3'd0;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign element_end = (second || single) && (addr == (descending ? '0 : LAST_ADDR));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      element <= '0;
      second <= 1'b0;
      addr <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            step <= '0;
            element <= '0;
            second <= 1'b0;
            addr <= '0;
          end
        end
        ENTER: begin
          step <= step + 3'd1;
          if (step == 3'd3) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (!single && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              addr <= (element >= 3'd2) ? LAST_ADDR : '0;
              if (element == 3'(ELEMENTS - 1)) begin
                phase <= LEAVE;
                step <= '0;
              end
            end else if (descending) begin
              addr <= addr - 1'b1;
            end else begin
              addr <= addr + 1'b1;
            end
          end
        end
        LEAVE: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // operation of this cycle
  logic op_read;
  logic op_write;
  logic op_data;

  assign op_read = (phase == MARCH) && !second && !first_write;
  assign op_write = (phase == MARCH) && (second || first_write);
  // on a read, data carries the expected value down the compare pipeline
  assign op_data = (first_write || op_read) ? read_value : !read_value;

  // Each change of A_BIST_EN is kept apart from every access by idle cycles: two
  // cycles of ENTER with only hold set, and the last cycles of LEAVE with hold but no
  // enable. LEAVE also lets the compare of the last read reach the fail flags.
  logic hold_next;
  logic enable_next;

  assign hold_next = (phase == ENTER) || (phase == MARCH) || (phase == LEAVE);
  assign enable_next = ((phase == ENTER) && step[1]) || (phase == MARCH) || ((phase == LEAVE) && (step == 3'd0));

  // compare two cycles behind the read, when its data is in the A_DOUT register
  logic                      compare_delay;
  logic                      expect_delay;
  logic [BIST_ADDR_BITS-1:0] compare_addr_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd <= '0;
      compare_delay <= 1'b0;
      expect_delay <= 1'b0;
      compare_addr_delay <= '0;
    end else begin
      cmd.hold <= hold_next;
      cmd.enable <= enable_next;
      cmd.men <= op_read || op_write;
      cmd.wen <= op_write;
      cmd.ren <= op_read;
      cmd.addr <= addr;
      cmd.data <= op_data;
      cmd.clear <= start;
      compare_delay <= cmd.ren;
      expect_delay <= cmd.data;
      compare_addr_delay <= cmd.addr;
      cmd.compare <= compare_delay;
      cmd.expect_data <= expect_delay;
      cmd.compare_addr <= compare_addr_delay;
    end
  end

  // results
  logic [MACROS-1:0] fail;

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      fail[k] = result[k].fail;
    end
  end

  logic done;
  logic pass;
  logic refused;
  logic finish;

  assign finish = (phase == LEAVE) && (step == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
      done_event <= 1'b0;
    end else begin
      done_event <= finish;
      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
        refused <= req_ahb && req_tap;
      end else if (req_ahb || req_tap) begin
        refused <= 1'b1;
      end
      if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
        pass <= fail == '0;
      end
    end
  end

  always_comb begin
    status = '0;
    status[0] = done;
    status[1] = pass;
    status[2] = running;
    status[3] = refused;
    status[4 +: MACROS] = fail;
    for (int k = 0; k < MACROS; k++) begin
      status[16 + BIST_ADDR_BITS * k +: BIST_ADDR_BITS] = result[k].fail_addr;
    end
  end

endmodule
