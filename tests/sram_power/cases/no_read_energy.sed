/when : "A_MEN  & !A_WEN & A_REN";/{
n
N
N
d
}
