5bc71f74ab299c23b3b4c8b4b7c5c2cbac8ccc64be3ee14033e506a7ec20acec  build/eci/final.def
9d24f46f7c7a10e4c1b907299b3d134b94ffbca4d26e3d390dc8b033e2743d15  build/eci_slice/final.def
