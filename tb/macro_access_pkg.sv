// Macro access samples
package macro_access_pkg;

  // Macro numbers
  localparam int MACROS = 8;
  localparam int PIXEL_FIRST = 0;
  localparam int RECORD_FIRST = 2;
  localparam int ESTIMATE_FIRST = 5;

  // Pins at the latest edge
  bit         attached [MACROS] = '{default: 1'b0};
  logic       enable [MACROS];
  logic       write [MACROS];
  logic [7:0] address [MACROS];

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Find the macro from its instance path, which has the same names in the
  // RTL and in the flattened netlist
  function automatic int macro_number(input string path);
    int bank = -1;
    for (int b = 0; b < 3; b++)
      if (contains(path, $sformatf("u_bank%0d", b)) || contains(path, $sformatf("u_row%0d", b)))
        bank = b;
    if (bank < 0)
      return -1;
    if (contains(path, "u_pixel_line_buffer") && bank < 2)
      return PIXEL_FIRST + bank;
    if (contains(path, "u_record_buffer"))
      return RECORD_FIRST + bank;
    if (contains(path, "u_estimate_buffer"))
      return ESTIMATE_FIRST + bank;
    return -1;
  endfunction

  function automatic string macro_name(input int number);
    if (number < RECORD_FIRST)
      return $sformatf("pixel macro %0d", number - PIXEL_FIRST);
    if (number < ESTIMATE_FIRST)
      return $sformatf("record macro %0d", number - RECORD_FIRST);
    return $sformatf("estimate macro %0d", number - ESTIMATE_FIRST);
  endfunction

endpackage
