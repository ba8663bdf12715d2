# Every resistance of one net is scaled by factor.
$1 == "*D_NET" { in_net = ($2 == net) }
$1 == "*END" { in_net = 0 }
in_net && section == "*RES" && NF == 4 { $4 = $4 * factor; found = 1 }
/^\*[A-Z_]+$/ { section = $1 }
{ print }
END { if (!found) { print "no resistance of net " net " found" > "/dev/stderr"; exit 1 } }
