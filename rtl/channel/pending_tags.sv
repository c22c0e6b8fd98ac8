// Pending-write tag table
module pending_tags
  import lamprey_pkg::*;
#(
  parameter int TAGS = 16
) (
  input  logic                 ck_half,
  input  logic                 rst_half_n,
  input  logic [ADDR_BITS-1:0] lookup_addr,
  output logic                 hit,
  output logic [3:0]           hit_tag,
  input  logic                 allocate,
  output logic [3:0]           allocate_tag,
  output logic [4:0]           free_count,
  input  logic                 arrive_valid,
  input  logic [3:0]           arrive_tag,
  input  logic                 arrive_word,
  input  logic                 copy_valid,
  input  logic [3:0]           copy_tag,
  input  logic                 copy_word,
  input  logic                 issue_valid,
  input  logic [3:0]           issue_tag,
  input  logic [TAGS-1:0]      forward_outstanding,
  output logic [TAGS-1:0][1:0] arrived,
  output logic [TAGS-1:0][1:0] copied
);

  logic [TAGS-1:0] valid;
  logic [TAGS-1:0] newest;
  logic [TAGS-1:0] issued;
  logic [TAGS-1:0][ADDR_BITS-1:0] addr;
  logic [TAGS-1:0] match;
  logic [TAGS-1:0] newest_match;
  logic [TAGS-1:0] release_tag;

  // Compare with every tag; only the newest unissued write of an address can match
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_compare
    assign match[tag] = valid[tag] && (addr[tag] == lookup_addr);
    assign newest_match[tag] = match[tag] && newest[tag] && !issued[tag];
    assign release_tag[tag] = valid[tag] && issued[tag] && (&copied[tag]) && !forward_outstanding[tag];
  end

  assign hit = |newest_match;

  always_comb begin
    hit_tag = '0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (newest_match[tag]) hit_tag = hit_tag | 4'(tag);
    end
  end

  // Find the lowest free tag, and count the free ones for the ready rule
  always_comb begin
    allocate_tag = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (!valid[tag]) allocate_tag = 4'(tag);
    end
  end

  always_comb begin
    free_count = '0;
    for (int tag = 0; tag < TAGS; tag++) free_count = free_count + {4'b0000, !valid[tag]};
  end

  // Update the tag state
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    logic allocate_here;
    logic arrive_here;
    logic copy_here;

    assign allocate_here = allocate && (allocate_tag == 4'(tag));
    assign arrive_here = arrive_valid && (arrive_tag == 4'(tag));
    assign copy_here = copy_valid && (copy_tag == 4'(tag));

    always_ff @(posedge ck_half) begin
      if (!rst_half_n) begin
        valid[tag] <= 1'b0;
      end else if (allocate_here) begin
        valid[tag] <= 1'b1;
      end else if (release_tag[tag]) begin
        valid[tag] <= 1'b0;
      end
    end

    always_ff @(posedge ck_half) begin
      if (allocate_here) begin
        addr[tag] <= lookup_addr;
        newest[tag] <= 1'b1;
        issued[tag] <= 1'b0;
        arrived[tag] <= {arrive_here && arrive_word, arrive_here && !arrive_word};
        copied[tag] <= 2'b00;
      end else begin
        if (allocate && match[tag]) newest[tag] <= 1'b0;
        if (issue_valid && issue_tag == 4'(tag)) issued[tag] <= 1'b1;
        if (arrive_here) arrived[tag][arrive_word] <= 1'b1;
        if (copy_here) copied[tag][copy_word] <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, since the registers
  // start in any state before it
  logic half_reset_seen = 1'b0;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) half_reset_seen <= 1'b1;
  end

  // Check the table
  allocate_free: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen) !(allocate && free_count == '0));
  issue_complete: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen)
    !issue_valid || (valid[issue_tag] && &arrived[issue_tag] && !issued[issue_tag]));
  copy_once: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen)
    !copy_valid || (valid[copy_tag] && !copied[copy_tag][copy_word]));
`endif

endmodule
