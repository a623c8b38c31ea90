// Pixel port driver

`timescale 1ns/1ps

module vdet_pixel_source (
  input  logic       clk,
  output logic       valid,
  output logic [7:0] data,
  output logic       line_start,
  output logic       frame_start
);

  localparam int          DEPTH      = 1 << 19;
  localparam int          MAX_FRAMES = 512;
  localparam logic [11:0] IDLE       = 12'h400;
  localparam logic [11:0] EMPTY      = 12'hfff;
  localparam real         SKEW       = 1.0;

  logic [11:0] stream [DEPTH];
  int          length;
  int          frames;
  int          frame_first [MAX_FRAMES + 2];
  int          position;
  int          stop;
  bit          noise;
  bit          sparse;
  bit          short_rows;
  bit          toggle;
  int          errors;
  logic [31:0] random_state;
  int          plays;
  realtime     shown_at [DEPTH];
  int          shown_in [DEPTH];

  initial begin
    length       = 0;
    frames       = 0;
    position     = 0;
    stop         = 0;
    noise        = 1'b0;
    sparse       = 1'b0;
    short_rows   = 1'b0;
    toggle       = 1'b0;
    errors       = 0;
    random_state = 32'h9e37_79b9;
    plays        = 0;
    valid        = 1'b0;
    data         = '0;
    line_start   = 1'b0;
    frame_start  = 1'b0;
  end

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  task automatic seed(input int value);
    random_state = 32'h9e37_79b9 ^ value;
    if (random_state == 0) random_state = 1;
  endtask

  // drive one entry of the stream, 0x400 being an idle cycle
  task automatic present(input logic [11:0] word);
    valid       = !word[10];
    frame_start = !word[10] && word[9];
    line_start  = !word[10] && word[8];
    data        = word[10] ? 8'h00 : word[7:0];
  endtask

  // play the scheduled entries, else noise or idle, just after each rise so as not to race the design's clock tree
  always @(posedge clk) begin
    #(SKEW);
    if (position < stop) begin
      present(stream[position]);
      shown_at[position] = $realtime;
      shown_in[position] = plays;
      position++;
    end else if (noise) begin
      toggle      = !toggle;
      valid       = sparse ? toggle : 1'(random_below(2));
      frame_start = 1'b0;
      line_start  = random_below(short_rows ? 16 : 64) == 0;
      data        = 8'(random_below(256));
    end else begin
      present(IDLE);
    end
  end

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++) stream[i] = EMPTY;
    $readmemh(path, stream);
    length = 0;
    while (length < DEPTH && stream[length] != EMPTY) length++;

    // index the frame starts
    frames = 0;
    for (int i = 0; i < length; i++) begin
      if (!stream[i][10] && stream[i][9]) begin
        if (frames < MAX_FRAMES) frame_first[frames + 1] = i;
        frames++;
      end
    end
    if (length == 0 || frames == 0 || frames > MAX_FRAMES) begin
      errors++;
      $display("vdet_tb: error: %s holds %0d entries and %0d frame starts", path, length, frames);
    end
    frame_first[(frames < MAX_FRAMES ? frames : MAX_FRAMES) + 1] = length;
  endtask

  // first entry after the frame, which is where the next frame starts
  function automatic int frame_end(input int frame);
    return frame_first[frame + 1];
  endfunction

  // entry that starts a row of a frame, or the frame end when the frame is shorter
  function automatic int row_first(input int frame, input int row);
    int count;
    if (row == 0) return frame_first[frame];
    count = 0;
    for (int i = frame_first[frame] + 1; i < frame_end(frame); i++) begin
      if (!stream[i][10] && stream[i][8]) begin
        count++;
        if (count == row) return i;
      end
    end
    return frame_end(frame);
  endfunction

  // entry that completes a row at the line store: its pixel at column 319, else its last pixel
  function automatic int row_done(input int frame, input int row);
    int entry;
    int pixels;
    int last;
    entry  = row_first(frame, row);
    pixels = 0;
    last   = -1;
    while (entry < frame_end(frame) && pixels < 320) begin
      if (!stream[entry][10]) begin
        if (pixels > 0 && (stream[entry][8] || stream[entry][9])) break;
        pixels++;
        last = entry;
      end
      entry++;
    end
    return last;
  endfunction

  // schedule entries first to last - 1 from the next rise, which is safe only away from a rise
  task automatic schedule(input int first, input int last);
    plays++;
    position = first;
    stop     = last;
  endtask

  task automatic play(input int first, input int last);
    @(negedge clk);
    schedule(first, last);
  endtask

  task automatic wait_position(input int target);
    while (position < target && position < stop) @(negedge clk);
  endtask

  // wait until the last scheduled entry has been sampled
  task automatic wait_played();
    while (position < stop) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic halt();
    @(negedge clk);
    stop = position;
  endtask

endmodule
