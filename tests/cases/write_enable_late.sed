# every write enable held high from 6 us on, so writes outrun the broadcasts, grants and acknowledgments
s/\.wen_in(/.wen_in(($time > 6000) | /
