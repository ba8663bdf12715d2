# Bad case of make check-scan-func: the D pin of one functional register is
# moved onto scan_in[3]'s net, so that scan_in[3] feeds a functional path.
set damaged [$block findInst {data_q\[16\]_reg}]
if {$damaged eq "NULL"} {
  puts "FAIL scan-func: the damaged case found no data_q\[16\]_reg"
  exit 1
}
set d [$damaged findITerm D]
$d disconnect
$d connect [[$block findBTerm {scan_in[3]}] getNet]
