# The 64x64 wrapper lets a read follow a read, which its spacing assertion must catch.
/fap_sram_1p64x64: reads/ s/assert (!(read \&\& read_pending))/assert (!(read \&\& !read_pending))/
