# Fill
# Every row gets filler, decap cells first.
set fill_cells {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
