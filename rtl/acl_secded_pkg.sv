// ==============================================================================
// acl_secded_pkg.sv : extended Hamming (162,153) code positions
// ==============================================================================

package acl_secded_pkg;

  localparam int DATA_BITS = 153;
  localparam int CODE_BITS = 162;

  // Hamming position of data bit index, the (index+1)-th non-power of two from 3
  function automatic logic [7:0] data_position(input int index);
    int count;
    data_position = '0;
    count = 0;
    for (int position = 3; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = 8'(position);
        end
        count++;
      end
    end
  endfunction

  // Data bits covered by check bit check_index (0 to 7)
  function automatic logic [DATA_BITS-1:0] check_select(input int check_index);
    int count;
    check_select = '0;
    count = 0;
    for (int position = 3; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        check_select[count] = ((position >> check_index) & 1) == 1;
        count++;
      end
    end
  endfunction

endpackage
