`timescale 1ns / 1ps

module ppp_engine_tb;

  parameter int CORDIC_STAGES = 12;

  localparam int PASSES = (12 + CORDIC_STAGES - 1) / CORDIC_STAGES;
  localparam int DUMPS = 11;
  localparam int RECORDS = DUMPS * 512;
  localparam int PHASES = 3;
  localparam int TIMEOUT = 200000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   lane_dump_req = '0;
  logic [3:0]   lane_dump_grant;
  logic [3:0]   lane_dump_valid = '0;
  logic [255:0] lane_dump_data = '0;
  logic [2:0]   cfg_stagger = 3'd2;
  logic [9:0]   fifo_free = 10'd512;
  logic         rec_write;
  logic [63:0]  rec_record;
  logic         dump_busy;
  logic [3:0]   dump_pending;

  always #4.1665 clk = ~clk;

  ppp_moment_engine #(
    .CORDIC_STAGES(CORDIC_STAGES)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .lane_dump_req(lane_dump_req),
    .lane_dump_grant(lane_dump_grant),
    .lane_dump_valid(lane_dump_valid),
    .lane_dump_data(lane_dump_data),
    .cfg_stagger(cfg_stagger),
    .fifo_free(fifo_free),
    .rec_write(rec_write),
    .rec_record(rec_record),
    .dump_busy(dump_busy),
    .dump_pending(dump_pending)
  );

  // vectors
  logic [63:0] words [RECORDS * 4];
  logic [7:0]  plan [DUMPS * 5];
  string       folder;
  int          latency;
  int          jitter;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 14;
    end
    if (!$value$plusargs("jitter=%d", jitter)) begin
      jitter = 0;
    end
    // the last entries keep these values when a file is missing or short
    words[RECORDS * 4 - 1] = 64'hdead_beef_dead_beef;
    plan[DUMPS * 5 - 1] = 8'hee;
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/plan.hex"}, plan);
    if (words[RECORDS * 4 - 1] == 64'hdead_beef_dead_beef || plan[DUMPS * 5 - 1] == 8'hee) begin
      $fatal(1, "vector files in %s missing or short", folder);
    end
  end

  function automatic int plan_lane(int d);
    return int'(plan[d * 5]);
  endfunction

  function automatic int plan_phase(int d);
    return int'(plan[d * 5 + 2]);
  endfunction

  // bench state
  int cycle = 0;
  int phase = -1;
  int phase_start = 0;
  int failures = 0;
  int passes = 0;
  int records = 0;
  int next_service = 0;
  int last_grant = -1000;
  int first_grant = -1;
  int last_write = 0;
  int level = 0;
  int queue_peak = 0;
  int tags = 0;
  int tags_peak = 0;
  int lane_dump [4] = '{-1, -1, -1, -1};
  int lane_fall [4] = '{0, 0, 0, 0};
  int dump_grants [DUMPS];
  int dump_done [DUMPS];
  bit requested [DUMPS];

  // words in flight from the lanes
  int          word_time [$];
  int          word_lane [$];
  logic [63:0] word_data [$];
  int          last_word_time = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lanes: answer grants and keep the requests
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_dump_grant[lane]) begin
          int d;
          int base;
          d = lane_dump[lane];
          if (d < 0 || dump_grants[d] >= 512) begin
            $error("cycle %0d: grant to lane %0d without a dump", cycle, lane);
            failures++;
          end else begin
            if (cycle - last_grant < 3 * PASSES) begin
              $error("cycle %0d: grants %0d cycles apart", cycle, cycle - last_grant);
              failures++;
            end
            if (dump_grants[d] == 0) begin
              if (d != next_service) begin
                $error("cycle %0d: lane %0d served out of order (dump %0d, expected %0d)",
                       cycle, lane, d, next_service);
                failures++;
              end
              next_service = d + 1;
            end
            if (first_grant < 0) begin
              first_grant = cycle;
            end
            last_grant = cycle;
            base = cycle + latency + $urandom_range(jitter, 0);
            if (base <= last_word_time) begin
              base = last_word_time + 1;
            end
            for (int w = 0; w < 3; w++) begin
              word_time.push_back(base + w);
              word_lane.push_back(lane);
              word_data.push_back(words[(d * 512 + dump_grants[d]) * 4 + w]);
            end
            last_word_time = base + 2;
            dump_grants[d]++;
            if (dump_grants[d] == 512) begin
              dump_done[d] = cycle;
              lane_fall[lane] = cycle + 8;
            end
          end
        end
      end

      lane_dump_valid <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_dump_data[64 * lane +: 64] <= {$urandom, $urandom};
      end
      if (word_time.size() != 0 && word_time[0] == cycle) begin
        lane_dump_valid <= 4'b0001 << word_lane[0];
        lane_dump_data[64 * word_lane[0] +: 64] <= word_data[0];
        void'(word_time.pop_front());
        void'(word_lane.pop_front());
        void'(word_data.pop_front());
      end

      // requests of the current phase
      for (int d = 0; d < DUMPS; d++) begin
        if (!requested[d] && plan_phase(d) == phase) begin
          int trigger;
          bit fire;
          trigger = plan[d * 5 + 3] == 8'hff ? -1 : int'(plan[d * 5 + 3]);
          if (trigger < 0) begin
            fire = 1'b1;
          end else if (plan[d * 5 + 4] == 8'd0) begin
            fire = dump_grants[trigger] >= 100;
          end else begin
            fire = dump_grants[trigger] == 512 && cycle >= dump_done[trigger] + 40;
          end
          if (fire) begin
            requested[d] = 1'b1;
            lane_dump[plan_lane(d)] = d;
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_dump_req[lane] <= (lane_dump[lane] >= 0 && dump_grants[lane_dump[lane]] < 512)
                            || cycle < lane_fall[lane];
      end
    end
  end

  // record FIFO: fifo_free is registered from the level
  bit drain;

  always_comb begin
    case (phase)
      0: drain = 1'b1;
      1: drain = (cycle - phase_start < 600 || cycle - phase_start > 3000) && ($urandom_range(3, 0) == 0);
      default: drain = $urandom_range(1, 0) == 1;
    endcase
  end

  always @(posedge clk) begin
    if (rst_n) begin
      int next_level;
      next_level = level + int'(rec_write) - int'(drain && level > 0);
      if (rec_write && level == 512) begin
        $error("cycle %0d: record written into a full FIFO", cycle);
        failures++;
      end
      fifo_free <= 10'(512 - level);
      level <= next_level;
    end
  end

  // records
  always @(posedge clk) begin
    if (rst_n && rec_write) begin
      if (records >= RECORDS) begin
        $error("cycle %0d: extra record %016h", cycle, rec_record);
        failures++;
      end else if (rec_record !== words[records * 4 + 3]) begin
        $error("record %0d: got %016h, expected %016h (words %016h %016h %016h)", records,
               rec_record, words[records * 4 + 3], words[records * 4], words[records * 4 + 1],
               words[records * 4 + 2]);
        failures++;
      end else begin
        passes++;
      end
      records <= records + 1;
      last_write <= cycle;
    end
  end

  // internal occupancy
  if (PASSES > 1) begin : gen_queue_watch
    always @(posedge clk) begin
      if (int'(u_engine.u_cordic.gen_recirculate.count) > queue_peak) begin
        queue_peak = int'(u_engine.u_cordic.gen_recirculate.count);
      end
      if (u_engine.u_cordic.gen_recirculate.count == 4'd8 && u_engine.u_cordic.in_valid
          && !u_engine.u_cordic.gen_recirculate.take) begin
        $error("cycle %0d: cordic queue overflow", cycle);
        failures++;
      end
    end
  end

  always @(posedge clk) begin
    if (tags > 8) begin
      $error("cycle %0d: record tag queue overflow", cycle);
      failures++;
    end
    tags = tags + int'(u_engine.capture_valid && u_engine.capture_kind == 2'd2)
         - int'(u_engine.vector_valid && u_engine.vector_kind == 2'd2);
    if (tags > tags_peak) begin
      tags_peak = tags;
    end
  end

  // phases
  int phase_records;

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    phase_records = 0;
    for (int p = 0; p < PHASES; p++) begin
      for (int d = 0; d < DUMPS; d++) begin
        if (plan_phase(d) == p) begin
          cfg_stagger = 3'(plan[d * 5 + 1]);
          phase_records += 512;
        end
      end
      @(posedge clk);
      phase = p;
      phase_start = cycle;
      while (records < phase_records || dump_busy || level != 0 || lane_dump_req != '0) begin
        @(posedge clk);
        if (cycle > TIMEOUT) begin
          $fatal(1, "timeout in phase %0d after %0d records", p, records);
        end
      end
      if (p == 0) begin
        $display("dump of 4 lanes x 512 bin-trips: %0d cycles from the first grant to the last record",
                 last_write - first_grant + 1);
      end
      if (dump_pending != '0) begin
        $error("dump_pending %b after phase %0d", dump_pending, p);
        failures++;
      end
    end
    $display("CORDIC_STAGES %0d, latency %0d, jitter %0d: peak queue %0d, peak tags %0d",
             CORDIC_STAGES, latency, jitter, queue_peak, tags_peak);
    $display("engine: %0d passed, %0d failed", passes, failures + RECORDS - passes);
    if (failures != 0 || passes != RECORDS) begin
      $fatal(1, "engine testbench failed");
    end
    $finish;
  end

endmodule
