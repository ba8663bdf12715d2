/^ *fifo_count *<= 4'd0;$/d
