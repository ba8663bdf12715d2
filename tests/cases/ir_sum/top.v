module beckum_wcb ();
 wcb_partition \g_part[0].u_part  ();
 wcb_partition \g_part[1].u_part  ();
 wcb_partition \g_part[2].u_part  ();
 wcb_partition \g_part[3].u_part  ();
 wcb_partition \g_part[4].u_part  ();
 wcb_partition \g_part[5].u_part  ();
 wcb_partition \g_part[6].u_part  ();
 wcb_partition \g_part[7].u_part  ();
endmodule
