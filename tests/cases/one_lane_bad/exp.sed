# column 1,499 of the line, every digit moved on by one
1500y/0123456789abcdef/123456789abcdef0/
