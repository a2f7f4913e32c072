`timescale 1ns / 1ps

package bench_support;

  int errors = 0;
  int shown = 0;

  // print the first failures in full, count the rest
  function automatic void fail(string text);
    errors++;
    if (shown < 40) begin
      shown++;
      $display("error at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // a cell as parity:sensor:range
  function automatic string cell_text(logic [15:0] value);
    return $sformatf("%0d:%0d:%0d", value[15], value[14:13], value[12:0]);
  endfunction

endpackage
