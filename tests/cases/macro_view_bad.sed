# Register file power view with one read arc 1 ps slower, which the view check must reject
0,/"0.218, 0.218"/s//"0.218, 0.219"/
