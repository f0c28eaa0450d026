// Dispatch block model

module dispatch_model #(
  parameter int MAX_RAYS = 2048
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,

  output logic         ray_in_valid,
  input  logic         ray_in_ready,
  output logic [287:0] ray_in_data,

  input  logic         ray_done_valid,
  output logic         ray_done_ready,
  input  logic [23:0]  ray_done_id,

  output logic         started_valid,
  output logic [7:0]   started_slot,
  output logic [31:0]  started_ray,
  output logic [31:0]  started_tmax,
  output logic         finished_valid,
  output logic [7:0]   finished_slot,
  output logic [63:0]  finished_cycle
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NORMAL = 0;
  localparam int SLOT_OUT_OF_RANGE = 1;
  localparam int SLOT_BUSY = 2;
  localparam int OUT_OF_RANGE[6] = '{31, 32, 33, 63, 128, 255};

  typedef struct {
    int ray;
    int kind;
  } entry_t;

  logic [287:0] rays [MAX_RAYS];
  int ray_count = 0;
  int slots = 24;

  entry_t waiting[$];
  bit paused = 1'b0;
  bit renumber = 1'b0;
  logic [23:0] serial = 0;
  int gap_max = 0;
  int gap_left = 0;
  int only_slot = -1;

  // Ready patterns: 0 always, 1 random, 2 long stretches, 3 never
  int ready_mode = 0;
  int ready_percent = 70;
  int stretch_left = 0;
  bit stretch_level = 1'b1;

  bit busy [256] = '{default: 0};
  bit held [256] = '{default: 0};
  int slot_ray [256];
  logic [23:0] slot_id [256];
  int in_flight = 0;

  bit presenting = 1'b0;
  entry_t current;
  int current_slot = 0;
  logic [287:0] current_data;

  bit done_waiting = 1'b0;
  logic [23:0] waiting_id;

  bit poke_in_reset = 1'b0;
  int reset_cycles = 0;
  int accepted = 0;
  int completed = 0;
  int bad_sent = 0;
  int done_rays[$];
  int errors = 0;
  string first_error;

  initial begin
    ray_in_valid = 1'b0;
    ray_in_data = '0;
    ray_done_ready = 1'b0;
    started_valid = 1'b0;
    started_slot = '0;
    started_ray = '0;
    started_tmax = '0;
    finished_valid = 1'b0;
    finished_slot = '0;
    finished_cycle = '0;
  end

  function automatic void report(string text);
    $display("[%0t] ERROR dispatch: cycle %0d: %s", $realtime, cycle, text);
    if (errors == 0) begin
      first_error = text;
    end
    errors++;
  endfunction

  function automatic logic next_ready();
    if (ready_mode == 0) begin
      return 1'b1;
    end
    if (ready_mode == 1) begin
      return $urandom_range(99) < ready_percent;
    end
    if (ready_mode == 3) begin
      return 1'b0;
    end
    if (stretch_left == 0) begin
      stretch_level = !stretch_level;
      stretch_left = stretch_level ? $urandom_range(1, 80) : $urandom_range(20, 600);
    end
    stretch_left--;
    return stretch_level;
  endfunction

  task automatic load(string folder, int count);
    if (count > MAX_RAYS) begin
      report($sformatf("%s holds %0d rays, more than %0d", folder, count, MAX_RAYS));
      return;
    end
    $readmemh({folder, "/rays.hex"}, rays, 0, count - 1);
    ray_count = count;
  endtask

  function automatic void send(int ray);
    entry_t entry;
    entry.ray = ray;
    entry.kind = NORMAL;
    waiting.push_back(entry);
  endfunction

  function automatic void send_bad(int kind);
    entry_t entry;
    entry.ray = $urandom_range(ray_count - 1);
    entry.kind = kind;
    waiting.push_back(entry);
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && !presenting && in_flight == 0;
  endfunction

  function automatic int free_slot_count();
    int count = 0;
    for (int s = 0; s < slots; s++) begin
      if (!busy[s] && !held[s]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit id_in_flight(logic [23:0] id);
    for (int s = 0; s < slots; s++) begin
      if (busy[s] && slot_id[s] == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Choose a slot for the next ray, or -1
  function automatic int choose_slot(int kind);
    int candidates[$];
    int wide[$];
    for (int s = 0; s < slots; s++) begin
      if (kind == NORMAL && only_slot >= 0 && s != only_slot) begin
        continue;
      end
      if (kind == NORMAL ? (!busy[s] && !held[s]) : busy[s]) begin
        candidates.push_back(s);
      end
    end
    if (kind == SLOT_OUT_OF_RANGE || (kind == SLOT_BUSY && candidates.size() == 0)) begin
      foreach (OUT_OF_RANGE[i]) begin
        if (OUT_OF_RANGE[i] >= slots) begin
          wide.push_back(OUT_OF_RANGE[i]);
        end
      end
      wide.push_back(slots);
      return wide[$urandom_range(wide.size() - 1)];
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // Put the next ray on ray_in
  function automatic void start_next();
    int slot;
    logic [23:0] id;

    if (paused || waiting.size() == 0) begin
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    slot = choose_slot(waiting[0].kind);
    if (slot < 0) begin
      return;
    end

    current = waiting.pop_front();
    current_slot = slot;
    current_data = rays[current.ray];
    id = current_data[247:224];
    if (current.kind != NORMAL) begin
      id = 24'($urandom());
    end else if (renumber) begin
      while (id_in_flight(serial)) begin
        serial++;
      end
      id = serial;
      serial++;
    end else if (id_in_flight(id)) begin
      report($sformatf("ray %0d has ID %06h, which is already in flight", current.ray, id));
    end
    current_data[247:224] = id;
    current_data[255:248] = 8'(slot);
    presenting = 1'b1;
  endfunction

  function automatic void accept();
    presenting = 1'b0;
    gap_left = gap_max > 0 ? $urandom_range(0, gap_max) : 0;
    if (current.kind != NORMAL) begin
      bad_sent++;
      return;
    end
    busy[current_slot] = 1'b1;
    slot_ray[current_slot] = current.ray;
    slot_id[current_slot] = current_data[247:224];
    in_flight++;
    accepted++;
    started_valid <= 1'b1;
    started_slot <= 8'(current_slot);
    started_ray <= current.ray;
    started_tmax <= current_data[287:256];
  endfunction

  function automatic void retire(logic [23:0] id);
    int found = -1;
    for (int s = 0; s < slots; s++) begin
      if (busy[s] && slot_id[s] == id) begin
        found = s;
      end
    end
    if (found < 0) begin
      report($sformatf("ray_done ID %06h matches no ray in flight", id));
      return;
    end
    busy[found] = 1'b0;
    in_flight--;
    completed++;
    done_rays.push_back(slot_ray[found]);
    finished_valid <= 1'b1;
    finished_slot <= 8'(found);
    finished_cycle <= cycle;
  endfunction

  function automatic void clear_slots();
    for (int s = 0; s < 256; s++) begin
      busy[s] = 1'b0;
    end
    in_flight = 0;
    presenting = 1'b0;
    done_waiting = 1'b0;
    done_rays.delete();
    accepted = 0;
    completed = 0;
    bad_sent = 0;
  endfunction

  // Drive ray_in and ray_done just after each rising edge
  always @(posedge clk) begin
    started_valid <= 1'b0;
    finished_valid <= 1'b0;

    if (!rst_n) begin
      reset_cycles++;
      clear_slots();
      ray_in_valid = poke_in_reset;
      ray_in_data = {9{$urandom()}};
      ray_done_ready = $urandom_range(1);
      if (reset_cycles > 1 && ray_in_ready) begin
        report("ray_in_ready high while core_rst_n is low");
      end
      if (reset_cycles > 1 && ray_done_valid) begin
        report("ray_done_valid high while core_rst_n is low");
      end
    end else begin
      reset_cycles = 0;

      // Present a ray; a slot freed in this cycle is only reused from the next one
      if (!presenting) begin
        start_next();
      end
      ray_in_valid = presenting;
      ray_in_data = presenting ? current_data : {9{$urandom()}};
      if (presenting && ray_in_ready) begin
        accept();
      end

      // Take ray_done
      if (done_waiting && (!ray_done_valid || ray_done_id != waiting_id)) begin
        report($sformatf("ray_done changed while stalled: ID %06h became valid %0b ID %06h",
                         waiting_id, ray_done_valid, ray_done_id));
      end
      ray_done_ready = next_ready();
      done_waiting = ray_done_valid && !ray_done_ready;
      waiting_id = ray_done_id;
      if (ray_done_valid && ray_done_ready) begin
        retire(ray_done_id);
      end
    end
  end

endmodule
