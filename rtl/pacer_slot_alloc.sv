module pacer_slot_alloc
  import pacer_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,

  // claims, in issue cycles
  input  logic              copy_claim,
  output logic              copy_grant,
  output logic [SLOT_W-1:0] copy_slot,
  input  logic              copy_possible,
  output logic              enqueue_possible,
  input  logic              enqueue_claim,
  output logic [SLOT_W-1:0] enqueue_slot,
  output logic              enqueue_from_list,

  // free list reads, in the cycles between
  output logic [SLOT_W-1:0] list_head,
  output logic              refill_wanted,
  input  logic              refill_read,
  input  logic [SLOT_W-1:0] list_next,
  input  logic              list_push_pending,

  // frees, in issue cycles
  input  logic              free_valid,
  input  logic [SLOT_W-1:0] free_slot,
  output logic              free_to_list,
  output logic [SLOT_W-1:0] free_link,

  output logic [SLOT_W:0]   free_slots
);

  localparam int QUEUE = 8;

  // A copy takes only a queued or never-used slot. Refilling from 5 down
  // keeps slots queued through runs of copies while the list holds plenty,
  // and a read in flight plus one free still fit in the queue.
  localparam int REFILL_LEVEL = 5;

  logic [SLOT_W:0]   fresh_next;
  logic [SLOT_W:0]   fresh_count;
  logic [SLOT_W-1:0] queue [QUEUE];
  logic [2:0]        queue_read;
  logic [3:0]        queue_count;
  logic [SLOT_W-1:0] head;
  logic [SLOT_W:0]   list_count;
  logic              read_in_flight;
  logic              read_to_queue;
  logic              enqueue_read_due;

  assign fresh_count = (SLOT_W+1)'(SLOTS) - fresh_next;
  assign list_head = head;
  assign free_slots = fresh_count + (SLOT_W+1)'(queue_count) + list_count;

  // the offers look at the never-used count without the subtraction
  logic fresh_none;
  logic fresh_one;

  assign fresh_none = fresh_next == (SLOT_W+1)'(SLOTS);
  assign fresh_one = fresh_next == (SLOT_W+1)'(SLOTS - 1);

  // never-used slots alternate between the two descriptor macros
  function automatic logic [SLOT_W-1:0] fresh_slot(input logic [SLOT_W-1:0] number);
    return {number[0], number[SLOT_W-1:1]};
  endfunction

  // list access is free of pushes and reads in flight
  logic list_ready;

  assign list_ready = (list_count != '0) && !read_in_flight && !enqueue_read_due && !list_push_pending;
  assign refill_wanted = list_ready && fresh_none && (queue_count <= 4'(REFILL_LEVEL));

  // first and second slot on offer
  logic              first_valid;
  logic              first_fresh;
  logic [SLOT_W-1:0] first_slot;
  logic              second_valid;
  logic              second_fresh;
  logic [SLOT_W-1:0] second_slot;

  always_comb begin
    first_valid = 1'b1;
    first_fresh = 1'b1;
    first_slot = fresh_slot(fresh_next[SLOT_W-1:0]);
    if (fresh_none) begin
      first_fresh = 1'b0;
      first_valid = queue_count != '0;
      first_slot = queue[queue_read];
    end

    second_valid = 1'b1;
    second_fresh = 1'b1;
    second_slot = fresh_slot(fresh_next[SLOT_W-1:0] + 1'b1);
    if (fresh_none) begin
      second_fresh = 1'b0;
      second_valid = queue_count >= 4'd2;
      second_slot = queue[queue_read + 3'd1];
    end else if (fresh_one) begin
      second_fresh = 1'b0;
      second_valid = queue_count != '0;
      second_slot = queue[queue_read];
    end
  end

  assign enqueue_possible = (copy_possible ? second_valid : first_valid) || list_ready;

  // copy first, then the enqueue
  logic take_first;
  logic take_second;

  assign copy_grant = copy_claim && first_valid;
  assign copy_slot = first_slot;
  assign take_first = copy_grant || (enqueue_claim && first_valid);
  assign take_second = copy_grant && enqueue_claim && second_valid;

  always_comb begin
    enqueue_from_list = 1'b0;
    enqueue_slot = first_slot;
    if (copy_grant) begin
      enqueue_slot = second_slot;
      enqueue_from_list = !second_valid;
    end else begin
      enqueue_from_list = !first_valid;
    end
    if (enqueue_from_list) begin
      enqueue_slot = head;
    end
  end

  // counts of slots taken from each source
  logic [1:0] fresh_taken;
  logic [1:0] queue_taken;

  always_comb begin
    fresh_taken = 2'(take_first && first_fresh) + 2'(take_second && second_fresh);
    queue_taken = 2'(take_first && !first_fresh) + 2'(take_second && !second_fresh);
  end

  // frees and refills enter the queue, and the list only when it is full
  logic              queue_push;
  logic [SLOT_W-1:0] queue_push_slot;

  assign free_to_list = free_valid && (queue_count == 4'(QUEUE));
  assign free_link = head;

  always_comb begin
    queue_push = 1'b0;
    queue_push_slot = free_slot;
    if (free_valid && !free_to_list) begin
      queue_push = 1'b1;
    end
    if (read_in_flight && read_to_queue) begin
      queue_push = 1'b1;
      queue_push_slot = head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fresh_next <= '0;
      queue_read <= '0;
      queue_count <= '0;
      head <= '0;
      list_count <= '0;
      read_in_flight <= 1'b0;
      read_to_queue <= 1'b0;
      enqueue_read_due <= 1'b0;
    end else begin
      fresh_next <= fresh_next + (SLOT_W+1)'(fresh_taken);
      queue_read <= queue_read + 3'(queue_taken);
      queue_count <= queue_count - 4'(queue_taken) + 4'(queue_push);
      enqueue_read_due <= enqueue_claim && enqueue_from_list;
      read_in_flight <= enqueue_read_due || refill_read;
      read_to_queue <= refill_read;

      if (enqueue_claim && enqueue_from_list) begin
        list_count <= list_count - 1'b1;
      end else if (read_in_flight && read_to_queue) begin
        list_count <= list_count - 1'b1;
      end else if (free_to_list) begin
        list_count <= list_count + 1'b1;
      end

      if (read_in_flight) begin
        head <= list_next;
      end else if (free_to_list) begin
        head <= free_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[3'(queue_read + 3'(queue_count))] <= queue_push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(free_to_list && read_in_flight)) else $error("free list pushed while a pop is in flight");
      assert (!(queue_push && queue_count == 4'(QUEUE) && queue_taken == '0)) else $error("recycle queue overflow");
      assert (!(enqueue_claim && !enqueue_possible)) else $error("enqueue issued without a slot");
      assert (!(refill_read && !refill_wanted)) else $error("refill read not wanted");
    end
  end

endmodule
