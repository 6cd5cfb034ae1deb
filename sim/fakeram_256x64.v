// ============================================================================
// fakeram_256x64.v : simulation model of the kit's 256x64 SRAM
// ============================================================================

// Ports and behaviour follow the kit's model except the write, which stores
// wd_in instead of ORing it into the old word. A read returns the word held
// before a write in the same cycle.

module fakeram_256x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS               = 64;
   parameter WORD_DEPTH         = 256;
   parameter ADDR_WIDTH         = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]       rd_out;
   input      [ADDR_WIDTH-1:0] addr_in;
   input                       we_in;
   input      [BITS-1:0]       wd_in;
   input                       clk;
   input                       ce_in;

   reg        [BITS-1:0]       mem [0:WORD_DEPTH-1];

   integer word;

   always @(posedge clk)
   begin
      if (ce_in)
      begin
         // Unknown control corrupts the whole array
         if (corrupt_mem_on_X_p &&
             ((^we_in === 1'bx) || (^addr_in === 1'bx)))
         begin
            for (word = 0; word < WORD_DEPTH; word = word + 1)
               mem[word] <= {BITS{1'bx}};
         end
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
         end

         rd_out <= mem[addr_in];
      end
      else
      begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
