`timescale 1ns/1ps

module engine_tb
  import txdfe_pkg::*;
#(
  parameter int CFR_TAPS = `ENGINE_TAPS
);

  localparam realtime HALF_PERIOD = 9.435ns / 2;
  localparam int SYMBOLS = 3;
  localparam int BEATS = 4096;
  localparam int WORDS = 2048;
  localparam int PASSES = 3;
  localparam int H = (CFR_TAPS - 1) / 2;
  localparam int COEFS = COEF_COUNT_MAX;
  localparam int SETTING_WORDS = 1 + COEFS;                 // threshold, then c[0] to c[12]
  localparam int PRIME = (H + 3) / 4 * 4;                   // samples read ahead of sample 0
  localparam logic [10:0] FIRST_WORD = 11'(WORDS - PRIME / 4);
  localparam int JOB_BOUND = PASSES * (8192 + 2 * H + 30);
  localparam int OPEN_WAIT = 100;                           // cycles for a buffer to open for the fill
  localparam int TAKE_WAIT = 200;                           // cycles from the last beat to the engine's take
  localparam int SETTLE = 16;                               // cycles after the last job before the buffers are read
  localparam int REPORT_LIMIT = 8;

  // CASE FILES
  logic [31:0] beats [SYMBOLS * BEATS];
  logic [63:0] expected [SYMBOLS * WORDS];
  logic [14:0] settings [SYMBOLS * SETTING_WORDS];

  // UNIT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fill_valid = 1'b0;
  logic [11:0] fill_index = '0;
  logic [31:0] fill_data = '0;
  logic        fill_last = 1'b0;
  logic        fill_active = 1'b0;
  wire         fill_open;
  wire         fill_next_free;
  wire         fill_complete;
  wire         clip_ready;
  wire         clip_take;
  wire         clip_done;
  wire         engine_idle;
  wire         engine_read;
  wire  [10:0] engine_read_word;
  wire         engine_write;
  wire  [11:0] engine_write_index;
  wire  [31:0] engine_write_data;
  wire  [15:0] engine_read_sample;
  wire         drain_buffer_ready;
  wire         pipeline_busy;
  wire  [15:0] drain_read_sample;
  clip_set_t   clip_shadow = CLIP_RESET;

  symbol_buffer u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .fill_valid         (fill_valid),
    .fill_index         (fill_index),
    .fill_data          (fill_data),
    .fill_last          (fill_last),
    .fill_active        (fill_active),
    .fill_open          (fill_open),
    .fill_next_free     (fill_next_free),
    .fill_complete      (fill_complete),
    .clip_ready         (clip_ready),
    .clip_take          (clip_take),
    .clip_done          (clip_done),
    .engine_read        (engine_read),
    .engine_read_word   (engine_read_word),
    .engine_write       (engine_write),
    .engine_write_index (engine_write_index),
    .engine_write_data  (engine_write_data),
    .engine_read_sample (engine_read_sample),
    .drain_buffer_ready (drain_buffer_ready),
    .pipeline_busy      (pipeline_busy),
    .drain_take         (1'b0),
    .drain_release      (1'b0),
    .drain_read         (1'b0),
    .drain_read_word    (11'd0),
    .drain_read_sample  (drain_read_sample)
  );

  cfr_engine #(
    .CFR_TAPS (CFR_TAPS)
  ) u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .clip_shadow        (clip_shadow),
    .clip_ready         (clip_ready),
    .clip_take          (clip_take),
    .clip_done          (clip_done),
    .engine_idle        (engine_idle),
    .engine_read        (engine_read),
    .engine_read_word   (engine_read_word),
    .engine_read_sample (engine_read_sample),
    .engine_write       (engine_write),
    .engine_write_index (engine_write_index),
    .engine_write_data  (engine_write_data)
  );

  always #(HALF_PERIOD) clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // MACRO PINS
  // Accesses are counted at each macro's own clock pin, as its model takes them.
  logic [2:0]  macro_clk;
  logic [2:0]  macro_enable;
  logic [2:0]  macro_write;
  logic [2:0]  macro_read;
  logic [10:0] macro_address [3];

  assign macro_clk[0] = u_buffer.u_sram_0.u_macro.A_CLK;
  assign macro_clk[1] = u_buffer.u_sram_1.u_macro.A_CLK;
  assign macro_clk[2] = u_buffer.u_sram_2.u_macro.A_CLK;
  assign macro_enable[0] = u_buffer.u_sram_0.u_macro.A_MEN;
  assign macro_enable[1] = u_buffer.u_sram_1.u_macro.A_MEN;
  assign macro_enable[2] = u_buffer.u_sram_2.u_macro.A_MEN;
  assign macro_write[0] = u_buffer.u_sram_0.u_macro.A_WEN;
  assign macro_write[1] = u_buffer.u_sram_1.u_macro.A_WEN;
  assign macro_write[2] = u_buffer.u_sram_2.u_macro.A_WEN;
  assign macro_read[0] = u_buffer.u_sram_0.u_macro.A_REN;
  assign macro_read[1] = u_buffer.u_sram_1.u_macro.A_REN;
  assign macro_read[2] = u_buffer.u_sram_2.u_macro.A_REN;
  assign macro_address[0] = u_buffer.u_sram_0.u_macro.A_ADDR;
  assign macro_address[1] = u_buffer.u_sram_1.u_macro.A_ADDR;
  assign macro_address[2] = u_buffer.u_sram_2.u_macro.A_ADDR;

  function automatic logic [63:0] buffer_word(input int buffer, input int word);
    case (buffer)
      0: return u_buffer.u_sram_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1: return u_buffer.u_sram_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return u_buffer.u_sram_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  // PASS COUNTS
  // A pass begins with its read of FIRST_WORD, the first of its priming
  // reads. The same word is read again near the end of the pass, but then
  // right after the word below it, so that read starts nothing. Slot 0 holds
  // the fill and slot PASSES + 1 anything after a third pass.
  int          pass [3] = '{0, 0, 0};
  int          writes [3][PASSES + 2];
  int          reads [3][PASSES + 2];
  longint      pass_start [3][PASSES + 2];
  logic [10:0] last_read [3] = '{11'd0, 11'd0, 11'd0};
  int          unknown_accesses = 0;

  for (genvar k = 0; k < 3; k++) begin : g_monitor
    always @(posedge macro_clk[k]) begin
      if ($isunknown({macro_enable[k], macro_write[k], macro_read[k]})) begin
        if (rst_n === 1'b1) unknown_accesses++;
      end else if (macro_enable[k] && macro_write[k]) begin
        writes[k][pass[k]]++;
      end else if (macro_enable[k] && macro_read[k]) begin
        if (macro_address[k] == FIRST_WORD && last_read[k] != FIRST_WORD - 11'd1 && pass[k] <= PASSES) begin
          pass[k]++;
          pass_start[k][pass[k]] = cycle;
        end
        reads[k][pass[k]]++;
        last_read[k] = macro_address[k];
      end
    end
  end

  // FILL
  // The bus follows the stream receiver: one beat a cycle, the last beat
  // flagged, and fill_active high from the first beat to the last.
  int failures = 0;

  task automatic fill_symbol(input int symbol);
    int waited = 0;
    while (fill_open !== 1'b1) begin
      @(posedge clk);
      if (++waited > OPEN_WAIT) begin
        $display("engine bench: symbol %0d, no buffer open to the fill after %0d cycles", symbol, OPEN_WAIT);
        failures++;
        return;
      end
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      fill_valid = 1'b1;
      fill_index = 12'(beat);
      fill_data = beats[symbol * BEATS + beat];
      fill_last = beat == BEATS - 1;
      fill_active = 1'b1;
    end
    @(negedge clk);
    fill_valid = 1'b0;
    fill_last = 1'b0;
    fill_active = 1'b0;
  endtask

  // JOB
  longint take_cycle [SYMBOLS];
  longint done_cycle [SYMBOLS];
  int     buffer_of [SYMBOLS] = '{default: -1};
  int     timed_out = 0;

  task automatic set_clip(input int symbol);
    clip_set_t setting;
    setting.threshold = settings[symbol * SETTING_WORDS];
    for (int k = 0; k < COEFS; k++) begin
      setting.coef[k] = 12'(settings[symbol * SETTING_WORDS + 1 + k]);
    end
    clip_shadow = setting;
  endtask

  task automatic run_job(input int symbol);
    int waited = 0;
    while (clip_take !== 1'b1) begin
      @(posedge clk);
      if (++waited > TAKE_WAIT) begin
        $display("engine bench: time-out, symbol %0d not taken %0d cycles after its last beat", symbol, TAKE_WAIT);
        timed_out++;
        return;
      end
    end
    take_cycle[symbol] = cycle;
    waited = 0;
    while (clip_done !== 1'b1) begin
      @(posedge clk);
      if (++waited > JOB_BOUND) begin
        $display("engine bench: time-out, symbol %0d not clipped %0d cycles after the take", symbol, JOB_BOUND);
        timed_out++;
        return;
      end
    end
    done_cycle[symbol] = cycle;
  endtask

  // The buffer of a symbol is the macro that took its fill writes.
  int filled [3] = '{0, 0, 0};

  function automatic int newly_filled();
    int found = -1;
    for (int k = 0; k < 3; k++) begin
      if (writes[k][0] != filled[k]) begin
        found = found == -1 ? k : -2;
        filled[k] = writes[k][0];
      end
    end
    return found;
  endfunction

  // RESULTS
  task automatic report(input int symbol);
    int buffer = buffer_of[symbol];
    int mismatches = 0;
    int checked = 0;
    int pass_writes [PASSES + 2] = '{default: 0};
    int pass_reads [PASSES + 2] = '{default: 0};
    longint pass_cycles [2] = '{0, 0};
    longint job = done_cycle[symbol] != 0 ? done_cycle[symbol] - take_cycle[symbol] : -1;
    logic [63:0] word;
    if (buffer >= 0) begin
      for (int w = 0; w < WORDS; w++) begin
        word = buffer_word(buffer, w);
        checked++;
        if (word !== expected[symbol * WORDS + w]) begin
          if (mismatches < REPORT_LIMIT) begin
            $display("engine bench: symbol %0d buffer %0d word %0d is %h, the model's %h", symbol, buffer, w, word,
                     expected[symbol * WORDS + w]);
          end
          mismatches++;
        end
      end
      pass_writes = writes[buffer];
      pass_reads = reads[buffer];
      pass_cycles[0] = pass_start[buffer][2] - pass_start[buffer][1];
      pass_cycles[1] = pass_start[buffer][3] - pass_start[buffer][2];
    end
    $write("engine bench: taps %0d symbol %0d buffer %0d words %0d mismatches %0d fill %0d ",
           CFR_TAPS, symbol, buffer, checked, mismatches, pass_writes[0]);
    $display("writes %0d %0d %0d %0d reads %0d %0d %0d %0d passes %0d %0d job %0d",
             pass_writes[1], pass_writes[2], pass_writes[3], pass_writes[4],
             pass_reads[1], pass_reads[2], pass_reads[3], pass_reads[4], pass_cycles[0], pass_cycles[1], job);
  endtask

  // SEQUENCE
  // Each symbol is filled and clipped before the next starts, so that the
  // engine takes exactly the setting that the bench holds for it.
  initial begin
    string cases;
    int buffer;
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "engine bench: no +cases=FOLDER");
    end
    $readmemh({cases, "/beats.hex"}, beats);
    $readmemh({cases, "/words.hex"}, expected);
    $readmemh({cases, "/settings.hex"}, settings);
    if ($isunknown(beats[SYMBOLS * BEATS - 1]) || $isunknown(expected[SYMBOLS * WORDS - 1])
        || $isunknown(settings[SYMBOLS * SETTING_WORDS - 1])) begin
      $fatal(1, "engine bench: case files in %s are missing or short", cases);
    end

    repeat (4) @(negedge clk);
    #1ns;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int symbol = 0; symbol < SYMBOLS && timed_out == 0 && failures == 0; symbol++) begin
      set_clip(symbol);
      fill_symbol(symbol);
      run_job(symbol);
      buffer = newly_filled();
      buffer_of[symbol] = buffer;
      if (buffer < 0) begin
        $display("engine bench: symbol %0d, the fill wrote %s", symbol, buffer == -1 ? "no buffer" : "several buffers");
        failures++;
      end
      repeat (4) @(negedge clk);
    end
    repeat (SETTLE) @(negedge clk);

    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (take_cycle[symbol] != 0) report(symbol);
    end
    if (unknown_accesses != 0) begin
      $display("engine bench: %0d macro clock edges with unknown enables out of reset", unknown_accesses);
      failures++;
    end
    $display("engine bench: end, %0d time-out(s), %0d failure(s)", timed_out, failures);
    $finish;
  end

endmodule
