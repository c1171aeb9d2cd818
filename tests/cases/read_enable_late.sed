# every read enable held high from 6 us on, when requests flow, so reads outrun the requests and acknowledgments
s/\.ren_in(/.ren_in(($time > 6000) | /
