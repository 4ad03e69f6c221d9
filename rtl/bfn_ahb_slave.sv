// AHB-Lite slave of the control block
//
// Each address phase is decoded into a registered data-phase select, and
// registers answer with zero wait states. Errors are decided in the address
// phase and answered with the two-cycle ERROR response, and a write of word 7
// of a weight row waits while the previous row is still on its way to the core.

module bfn_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,
  input  logic        logic_reset_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        core_in_reset,
  input  logic        row_busy,
  output logic [5:0]  register_select,
  output logic        register_write,
  output logic        weight_write,
  output logic [2:0]  weight_offset,
  output logic [9:0]  weight_row
);

  localparam logic [2:0] RESPONSE_RESET = 3'b000;
  localparam logic [2:0] RESPONSE_WAIT = 3'b001;
  localparam logic [2:0] RESPONSE_OKAY = 3'b010;
  localparam logic [2:0] RESPONSE_ERROR_FIRST = 3'b100;
  localparam logic [2:0] RESPONSE_ERROR_SECOND = 3'b110;

  localparam logic [2:0] LAST_OFFSET = 3'd7;

  logic       address_accept;
  logic       weight_space;
  logic       register_space;
  logic [5:0] decoded_select;
  logic       config_register;
  logic       size_error;
  logic       align_error;
  logic       map_error;
  logic       weight_read_error;
  logic       core_reset_error;
  logic       access_error;
  logic       last_word;
  logic       row_send;
  logic       row_stall;
  logic       data_phase;
  logic       data_write;
  logic       data_weight;
  logic [5:0] data_select;
  logic       complete;
  logic       address_clk;
  logic [2:0] response;
  logic [2:0] response_next;
  logic [2:0] address_response;

  // address decode
  assign address_accept = ahb_hready & ahb_hsel & ahb_htrans[1];
  assign weight_space = ahb_haddr[15];
  assign register_space = ~ahb_haddr[15] & (ahb_haddr[14:5] == '0);

  for (genvar index = 0; index < 6; index++) begin : g_decode
    assign decoded_select[index] = register_space & (ahb_haddr[4:2] == 3'(index));
  end

  assign config_register = |decoded_select[3:0];
  assign last_word = weight_space & (ahb_haddr[4:2] == LAST_OFFSET);

  // access errors
  assign size_error = ahb_hsize != 3'b010;
  assign align_error = ahb_haddr[1:0] != 2'b00;
  assign map_error = ~weight_space & ~(|decoded_select);
  assign weight_read_error = weight_space & ~ahb_hwrite;
  assign core_reset_error = core_in_reset & (weight_space | (config_register & ahb_hwrite));
  assign access_error = size_error | align_error | map_error | weight_read_error | core_reset_error;

  // A row leaving in this cycle makes the crossing busy in the next one.
  assign row_send = weight_write & (weight_offset == LAST_OFFSET);
  assign row_stall = last_word & (row_busy | row_send);

  // The fabric reset alone does not clear the data-phase flag, so a data phase
  // that began before or during the reset is answered ERROR once it ends. The
  // bus may hold hready low through a whole reset, so the flag is cleared while
  // both domains are in reset, or it would have no value after power-up.
  always_ff @(posedge fabric_clk) begin
    if (!logic_reset_n && core_in_reset) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  // data-phase registers, loaded at each accepted address phase
  bfn_clock_gate u_address_gate (
    .clk       (fabric_clk),
    .rst_n     (logic_reset_n),
    .enable    (ahb_hready),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!logic_reset_n) begin
      data_select <= '0;
      data_weight <= 1'b0;
      data_write <= 1'b0;
    end else begin
      data_select <= decoded_select & {6{address_accept & ~access_error}};
      data_weight <= address_accept & ~access_error & weight_space;
      data_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge address_clk) begin
    weight_offset <= ahb_haddr[4:2];
    weight_row <= ahb_haddr[14:5];
  end

  // response
  always_comb begin
    if (!address_accept) begin
      address_response = RESPONSE_OKAY;
    end else if (access_error) begin
      address_response = RESPONSE_ERROR_FIRST;
    end else if (row_stall) begin
      address_response = RESPONSE_WAIT;
    end else begin
      address_response = RESPONSE_OKAY;
    end
  end

  // The first cycle out of reset already takes address phases. A data phase
  // that began during reset has lost its address and is answered ERROR.
  always_comb begin
    response_next = response;
    case (response)
      RESPONSE_RESET: begin
        if (data_phase) begin
          response_next = RESPONSE_ERROR_FIRST;
        end else begin
          response_next = address_response;
        end
      end
      RESPONSE_WAIT: begin
        if (core_in_reset) begin
          response_next = RESPONSE_ERROR_FIRST;
        end else if (!row_busy) begin
          response_next = RESPONSE_OKAY;
        end
      end
      RESPONSE_ERROR_FIRST: begin
        response_next = RESPONSE_ERROR_SECOND;
      end
      default: begin
        if (ahb_hready) begin
          response_next = address_response;
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!logic_reset_n) begin
      response <= RESPONSE_RESET;
    end else begin
      response <= response_next;
    end
  end

  // No transfer may complete in the cycle that reset asserts, so both outputs
  // take the asynchronously asserted synchronizer output as well.
  assign ahb_hreadyout = response[1] & fabric_reset_n;
  assign ahb_hresp = response[2] & fabric_reset_n;

  // completion of an accepted access
  assign complete = ahb_hready & (response == RESPONSE_OKAY);
  assign register_select = data_select;
  assign register_write = complete & data_write;
  assign weight_write = complete & data_weight;

endmodule
