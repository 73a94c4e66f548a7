// Per SRAM port use counters, bound into every bank.
module vtx_sram_use_monitor #(
  parameter int BANK = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             stall,
  input logic [1:0]       read_enable,
  input logic [1:0]       scan_read,
  input logic [1:0][6:0]  read_address,
  input logic [1:0]       write_enable,
  input logic [1:0][6:0]  write_address,
  input logic [1:0][31:0] write_data,
  input logic             a1_valid,
  input logic             a1_buffer,
  input logic             hit_a2,
  input logic             hit_a3,
  input logic             hit_a4
);

  longint cycles;
  longint reads [2];
  longint writes [2];
  longint reads_unused [2];
  longint writes_overwritten [2];
  longint writes_unchanged [2];

  logic [1:0]  fill_pending;
  logic [31:0] shadow [2][128];
  bit          known [2][128];
  bit          unread [2][128];

  initial begin
    cycles = 0;
    fill_pending = 2'b00;
    for (int b = 0; b < 2; b++) begin
      reads[b] = 0;
      writes[b] = 0;
      reads_unused[b] = 0;
      writes_overwritten[b] = 0;
      writes_unchanged[b] = 0;
      for (int w = 0; w < 128; w++) begin
        known[b][w] = 1'b0;
        unread[b][w] = 1'b0;
      end
    end
  end

  // COUNTING
  // A fill read is unused when its request picks a forwarded sum in A1. The stall freezes A1, so
  // the check waits for the next cycle without stall.
  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      for (int b = 0; b < 2; b++) begin
        if (!stall && fill_pending[b]) begin
          if (a1_valid && a1_buffer == b[0] && (hit_a2 || hit_a3 || hit_a4)) begin
            reads_unused[b] <= reads_unused[b] + 1;
          end
        end
        if (!stall) begin
          fill_pending[b] <= read_enable[b] & ~scan_read[b];
        end
        if (read_enable[b]) begin
          reads[b] <= reads[b] + 1;
          unread[b][read_address[b]] = 1'b0;
        end
        if (write_enable[b]) begin
          writes[b] <= writes[b] + 1;
          if (known[b][write_address[b]] && shadow[b][write_address[b]] == write_data[b]) begin
            writes_unchanged[b] <= writes_unchanged[b] + 1;
          end else if (unread[b][write_address[b]]) begin
            writes_overwritten[b] <= writes_overwritten[b] + 1;
          end
          shadow[b][write_address[b]] = write_data[b];
          known[b][write_address[b]] = 1'b1;
          unread[b][write_address[b]] = 1'b1;
        end
      end
    end
  end

  // REPORT
  final begin
    for (int b = 0; b < 2; b++) begin
      $display("SRAM_USE g_bank[%0d].u_bank.g_buffer[%0d].u_sram cycles %0d reads %0d writes %0d reads_unused %0d writes_overwritten %0d writes_unchanged %0d",
               BANK, b, cycles, reads[b], writes[b], reads_unused[b], writes_overwritten[b], writes_unchanged[b]);
    end
  end

endmodule

bind vtx_bank vtx_sram_use_monitor #(.BANK(BANK)) u_sram_use_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .stall         (stall),
  .read_enable   (read_enable),
  .scan_read     (scan_read),
  .read_address  (read_address),
  .write_enable  (write_enable),
  .write_address (write_address),
  .write_data    (write_data),
  .a1_valid      (a1_valid),
  .a1_buffer     (a1_buffer),
  .hit_a2        (hit_a2),
  .hit_a3        (hit_a3),
  .hit_a4        (hit_a4)
);
