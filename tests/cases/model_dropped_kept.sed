# Reference model whose reads of DROPPED after ECO 1 keep the count (the restart at the fetch taken out)
/tally.taken_low = fetch_low > before_low ? fetch_low : before_low;/d
/tally.taken_high = fetch_high < before_high ? fetch_high : before_high;/d
