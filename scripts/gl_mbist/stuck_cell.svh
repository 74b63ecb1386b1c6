
// word 90 bit 17 reads 0 in the macro whose instance path contains +stuck=NAME
bit stuck = 1'b0;

initial begin
  string target;
  string path;
  path = $sformatf("%m");
  if ($value$plusargs("stuck=%s", target))
    for (int index = 0; index + target.len() <= path.len(); index++)
      if (path.substr(index, index + target.len() - 1) == target)
        stuck = 1'b1;
  if (stuck)
    $display("stuck bit: word 90 bit 17 reads 0 in %m");
end

function automatic [P_DATA_WIDTH-1:0] stuck_mask(input [P_ADDR_WIDTH-1:0] address);
  stuck_mask = '0;
  if (stuck && address == P_ADDR_WIDTH'(90))
    stuck_mask[17] = 1'b1;
endfunction
