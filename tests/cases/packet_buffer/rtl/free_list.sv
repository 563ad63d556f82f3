// ------------------------------------------------------------------
// free_list.sv  free pages as a bitmap with a first-free encoder
// ------------------------------------------------------------------
module free_list #(
  parameter int PAGES     = 256,
  localparam int PAGE_BITS  = $clog2(PAGES),
  localparam int COUNT_BITS = PAGE_BITS + 1
) (
  input  logic                  clock,
  input  logic                  reset,

  input  logic                  allocate,
  input  logic                  release_page,
  input  logic [PAGE_BITS-1:0]  released,

  output logic [PAGE_BITS-1:0]  first_free,
  output logic [COUNT_BITS-1:0] free_count
);

  logic [PAGES-1:0] free_pages;

  // ------------------------------------------------------------------
  // First free page
  // ------------------------------------------------------------------
  always_comb begin
    first_free = '0;
    for (int page = PAGES - 1; page >= 0; page--) begin
      if (free_pages[page]) first_free = PAGE_BITS'(page);
    end
  end

  // ------------------------------------------------------------------
  // Bitmap and count
  // ------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      free_pages <= '1;
      free_count <= COUNT_BITS'(PAGES);
    end else begin
      for (int page = 0; page < PAGES; page++) begin
        if (allocate && first_free == PAGE_BITS'(page)) begin
          free_pages[page] <= 1'b0;
        end else if (release_page && released == PAGE_BITS'(page)) begin
          free_pages[page] <= 1'b1;
        end
      end
      free_count <= free_count + COUNT_BITS'(release_page) - COUNT_BITS'(allocate);
    end
  end

endmodule
