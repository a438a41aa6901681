s/\.d           ({fill_sum\[buffer\], fill_count\[buffer\]}),/.d           ({fill_sum[buffer], fill_count[buffer][15:1], fill_count[buffer][0] ^ (buffer == 1 \&\& slot == 7)}),/
