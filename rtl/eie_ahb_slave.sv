// AHB-Lite slave front end in the hclk domain.
module eie_ahb_slave (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        core_rst,            // core reset, synchronized to hclk

  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,          // SEQ and NONSEQ are served alike, so bit 0 is unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request_toggle,
  output logic        request_tag,
  output logic [12:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,  // synchronized to hclk
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [31:8] IDENTITY = 24'h45_4945;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    OKAY,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // ADDRESS PHASE

  logic        address_valid;
  logic [12:2] address;
  logic        address_write;
  logic        address_word;
  logic [1:0]  reset_transfer;

  // No reset here, so a transfer that a master starts in the last cycles of hrst is kept and
  // served once the slave leaves reset.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      address_valid <= ahb_hsel & ahb_htrans[1];
      address <= ahb_haddr[12:2];
      address_write <= ahb_hwrite;
      address_word <= (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
    end
  end

  // hrst can fall up to two cycles after a master has started its first transfer. Masters drive
  // IDLE while in reset, so anything left from before the reset is released within two cycles.
  always_ff @(posedge hclk) begin
    reset_transfer <= {reset_transfer[0], hrst & ahb_hsel & ahb_htrans[1]};
  end

  // LAYOUT REVISION

  logic [7:0] revision;

  eie_revision layout_revision (
    .revision
  );

  // DATA PHASE

  logic busy;
  logic identity;
  logic launch;

  assign busy = request_toggle ^ acknowledge_toggle;
  assign identity = (address == '0);
  assign launch = ~hrst & (state == IDLE) & address_valid & address_word & ~identity & ~core_rst & ~busy;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (address_valid) begin
            if (~address_word | (identity & address_write)) begin
              state <= ERROR_FIRST;
            end else if (identity) begin
              state <= OKAY;
            end else if (core_rst) begin
              state <= ERROR_FIRST;
            end else if (~busy) begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (~busy & response_error) begin
            state <= ERROR_FIRST;
          end else if (~busy) begin
            state <= OKAY;
          end
        end
        OKAY: begin
          state <= IDLE;
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == IDLE) & identity) begin
      ahb_hrdata <= {IDENTITY, revision};
    end else if ((state == WAIT) & ~busy) begin
      ahb_hrdata <= response_rdata;
    end
  end

  // CROSSING REQUEST

  // The toggle keeps its value through an AHB reset alone, so a request still owned by the core is
  // waited for before the next one. It is cleared only while the core is in reset as well.
  always_ff @(posedge hclk) begin
    if (hrst & core_rst) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      request_tag <= ~request_toggle;
      request_address <= address;
      request_write <= address_write;
      request_wdata <= ahb_hwdata;
    end
  end

  // OUTPUTS

  logic ready;

  assign ready = (state == OKAY) | (state == ERROR_SECOND) | ((state == IDLE) & ~address_valid);
  assign ahb_hreadyout = hrst ? ~(address_valid & (|reset_transfer)) : ready;
  assign ahb_hresp = ~hrst & ((state == ERROR_FIRST) | (state == ERROR_SECOND));

endmodule
