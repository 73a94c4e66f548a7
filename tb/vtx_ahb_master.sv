`timescale 1ns/1ps

module vtx_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int SLOTS = 16;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam logic [1:0] TO_SLAVE    = 2'd0;   // transfer to this slave
  localparam logic [1:0] IDLE_SLOT   = 2'd1;   // hsel high, htrans IDLE
  localparam logic [1:0] BUSY_SLOT   = 2'd2;   // hsel high, htrans BUSY
  localparam logic [1:0] OTHER_SLAVE = 2'd3;   // hsel low, another slave answers after its wait states

  // TRANSFER LIST
  logic [1:0]  kind       [SLOTS];
  logic        to_slave   [SLOTS];
  logic        write      [SLOTS];
  logic [7:0]  address    [SLOTS];
  logic [2:0]  size       [SLOTS];
  logic [31:0] data       [SLOTS];
  logic        echo       [SLOTS];   // a write of what the transfer before it read
  logic        sequential [SLOTS];
  int          other_wait [SLOTS];
  logic [31:0] read_data  [SLOTS];
  logic        error      [SLOTS];
  int          waits      [SLOTS];
  int          count = 0;

  // Used while the slave is in reset, where its answer is not defined
  logic        blind = 1'b0;

  logic [31:0] noise_state = 32'h2545_f491;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // IDLE BUS
  // Other masters' traffic is mimicked with hsel low and random fields.
  function automatic void drive_idle();
    logic [31:0] value;
    value = noise();
    hsel   = 1'b0;
    htrans = value[1:0];
    hwrite = value[2];
    hsize  = value[5:3];
    haddr  = value[13:6];
  endfunction

  initial begin
    hsel   = 1'b0;
    haddr  = 8'h00;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = 32'h0000_0000;
    hready = 1'b1;
  end

  task automatic clear();
    count = 0;
  endtask

  task automatic add(input logic [1:0] slot_kind, input logic slot_write, input logic [7:0] slot_address,
                     input logic [2:0] slot_size, input logic [31:0] slot_data, input logic slot_sequential,
                     input int slot_other_wait, input logic slot_echo);
    if (count >= SLOTS) begin
      $display("BENCH FAIL: AHB transfer list overflow");
      $finish;
    end
    kind[count]       = slot_kind;
    to_slave[count]   = slot_kind == TO_SLAVE;
    write[count]      = slot_write;
    address[count]    = slot_address;
    size[count]       = slot_size;
    data[count]       = slot_data;
    echo[count]       = slot_echo;
    sequential[count] = slot_sequential;
    other_wait[count] = slot_other_wait;
    read_data[count]  = 32'h0000_0000;
    error[count]      = 1'b0;
    waits[count]      = 0;
    count             = count + 1;
  endtask

  // PIPELINED TRANSFERS
  // Inputs change at the falling edge and outputs are read there, so a data phase whose hreadyout is high at the
  // falling edge completes at the next rising edge.
  task automatic run();
    int  address_index;
    int  data_index;
    bit  ready_now;
    address_index = 0;
    data_index    = -1;
    while (address_index < count || data_index >= 0) begin
      @(negedge hclk);

      ready_now = 1'b1;
      if (data_index >= 0) begin
        case (kind[data_index])
          TO_SLAVE: begin
            if (write[data_index] && echo[data_index] && data_index > 0) begin
              data[data_index] = read_data[data_index - 1];
            end
            hwdata    = write[data_index] ? data[data_index] : noise();
            ready_now = blind || hreadyout;
            if (ready_now) begin
              read_data[data_index] = hrdata;
              error[data_index]     = !blind && hresp;
            end else begin
              waits[data_index] = waits[data_index] + 1;
            end
          end
          OTHER_SLAVE: begin
            hwdata    = noise();
            ready_now = waits[data_index] >= other_wait[data_index];
            if (!ready_now) begin
              waits[data_index] = waits[data_index] + 1;
            end
          end
          default: begin
            hwdata    = noise();
            ready_now = blind || hreadyout;
            if (ready_now) begin
              error[data_index] = !blind && hresp;
            end else begin
              waits[data_index] = waits[data_index] + 1;
            end
          end
        endcase
      end else begin
        hwdata = noise();
      end
      hready = ready_now;
      if (ready_now) begin
        data_index = -1;
      end

      if (address_index < count) begin
        hsel   = kind[address_index] != OTHER_SLAVE;
        haddr  = address[address_index];
        hwrite = write[address_index];
        hsize  = size[address_index];
        case (kind[address_index])
          IDLE_SLOT: htrans = TRANS_IDLE;
          BUSY_SLOT: htrans = TRANS_BUSY;
          default:   htrans = sequential[address_index] ? TRANS_SEQ : TRANS_NONSEQ;
        endcase
        if (ready_now) begin
          data_index    = address_index;
          address_index = address_index + 1;
        end
      end else begin
        drive_idle();
      end
    end
    @(posedge hclk);
  endtask

endmodule
