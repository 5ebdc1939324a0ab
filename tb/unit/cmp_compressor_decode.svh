// LZS decoder of the compressor's payload words and the stimulus task, shared by the compressor-level
// unit benches that include it inside their module. The bench declares clk, rst_n, in_*, pk_* and
// stream[], and a task fail(string).
  // LZS DECODE
  typedef struct {
    int start;
    int offset;
    int length;
  } token_t;

  byte unsigned batch_bytes[$];
  byte unsigned decoded[$];
  token_t       strings[$];
  int           markers[$];     // decoded byte count at each end marker
  int           payload_bytes;
  int           batches;

  function automatic int read_bits(inout int bit_position, input int width);
    int value;
    value = 0;
    for (int i = 0; i < width; i++) begin
      int byte_index;
      byte_index = bit_position / 8;
      value = value << 1;
      if (byte_index < batch_bytes.size()) begin
        value = value | int'(batch_bytes[byte_index][7 - bit_position % 8]);
      end
      bit_position++;
    end
    return value;
  endfunction

  task automatic decode_batch(input int count);
    int bit_position;
    int limit_bits;

    bit_position = 0;
    limit_bits = count * 8;
    while (bit_position < limit_bits) begin
      if (read_bits(bit_position, 1) == 0) begin
        decoded.push_back(8'(read_bits(bit_position, 8)));
      end else begin
        int offset;
        int length;
        int code;
        if (read_bits(bit_position, 1) == 1) begin
          offset = read_bits(bit_position, 7);
          if (offset == 0) begin
            if (read_bits(bit_position, (8 - bit_position % 8) % 8) != 0) begin
              fail("nonzero pad after an end marker");
            end
            markers.push_back(decoded.size());
            continue;
          end
        end else begin
          offset = read_bits(bit_position, 11);
        end
        code = read_bits(bit_position, 2);
        if (code < 3) begin
          length = code + 2;
        end else begin
          code = read_bits(bit_position, 2);
          if (code < 3) begin
            length = code + 5;
          end else begin
            length = 8;
            do begin
              code = read_bits(bit_position, 4);
              length += code;
            end while (code == 15);
          end
        end
        if (offset < 1 || offset > decoded.size()) begin
          fail($sformatf("string at %0d has offset %0d with %0d bytes decoded", decoded.size(),
                         offset, decoded.size()));
          return;
        end
        strings.push_back('{start: decoded.size(), offset: offset, length: length});
        for (int i = 0; i < length; i++) begin
          decoded.push_back(decoded[decoded.size() - offset]);
        end
      end
    end
    if (bit_position != limit_bits) begin
      fail("batch payload overrun");
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && pk_valid) begin
      for (int i = 7; i >= 0; i--) begin
        batch_bytes.push_back(pk_data[8*i +: 8]);
      end
      if (pk_close) begin
        batches++;
        payload_bytes += int'(pk_count);
        decode_batch(int'(pk_count));
        batch_bytes.delete();
      end
    end
  end

  // STIMULUS
  task automatic send(input int first, input int count, input bit eoc);
    int words;
    words = (count + 3) / 4;
    for (int w = 0; w < words; w++) begin
      logic [31:0] word;
      logic [3:0]  keep;
      word = '0;
      keep = '0;
      for (int b = 0; b < 4; b++) begin
        if (4 * w + b < count) begin
          word[8*b +: 8] = stream[first + 4 * w + b];
          keep[b] = 1'b1;
        end
      end
      in_valid = 1'b1;
      in_data  = word;
      in_keep  = keep;
      in_last  = w == words - 1;
      in_eoc   = w == words - 1 && eoc;
      while (!in_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data  = 'x;
    in_keep  = 'x;
    in_last  = 'x;
    in_eoc   = 'x;
  endtask
